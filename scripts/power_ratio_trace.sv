// Activity trace around the testbench
`timescale 1ns / 1ps

module lro_power_trace;

  lro_tb bench ();

  longint end_ns;
  string  file_name;

  // Trace the design from time zero and stop 100 ps after the given edge of a
  // window. A window's activity is then the difference of the traces that end
  // at its two edges, and the stop lies between clock edges, so both ends cut
  // the same way.
  initial begin
    if ($value$plusargs("trace_end_ns=%d", end_ns) && $value$plusargs("trace_file=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(end_ns * 1ns + 100ps);
      $display("TRACE END %0d", end_ns);
      $finish;
    end
  end

endmodule
