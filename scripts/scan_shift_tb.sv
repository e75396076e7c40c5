// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LEAD = 24;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  int pattern_bits;
  int wrong [CHAINS];
  int checked [CHAINS];

  // shift clock, 100 MHz on both clock ports
  always #5 clock = ~clock;

`ifdef SCAN_TOP
  lro_top dut (
    .clk_core   (clock),
    .clk_ref    (clock),
    .rst_core_n (1'b1),
    .rst_ref_n  (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lro_slice dut (
    .clk_core   (clock),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // A single one between runs of zeros, then 0011 repeated to the chain length
  function automatic bit pattern(int index);
    if (index < LEAD) begin
      return index == LEAD / 2;
    end
    return index[1];
  endfunction

  initial begin
    int longest;
    int cycles;

    // read the chains from the stitching report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    pattern_bits = longest + LEAD;
    cycles = longest + pattern_bits;
    $display("scan shift: %0d chains, longest %0d, %0d pattern bits, %0d cycles", CHAINS, longest, pattern_bits,
             cycles);

    // Drive each bit at the falling edge and check the output of the rising
    // edge before. Bit k reaches scan_out on the edge length - 1 after it
    // entered, inverted once by each flop.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        bit expected;
        index = cycle - length[chain];
        if (index >= 0 && index < pattern_bits) begin
          expected = pattern(index) ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 5) begin
              $display("scan shift: chain %0d bit %0d at cycle %0d is %b, expected %b", chain, index, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = cycle < pattern_bits ? pattern(cycle) : 1'b0;
      end
      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d", cycle);
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = invert[chain] ? "inverting" : "non-inverting";
      $display("scan shift: chain %0d length %0d %s: %0d bits checked, %0d wrong", chain, length[chain], polarity,
               checked[chain], wrong[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || checked[chain] != pattern_bits) begin
        $fatal(1, "scan shift: chain %0d failed", chain);
      end
    end
    $display("scan shift: every chain passed");
    $finish;
  end

endmodule
