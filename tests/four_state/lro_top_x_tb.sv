// Four-state reset bench of lro_top
`timescale 1ns / 1ps

module lro_top_x_tb;

  localparam int SLICES = 8;
  localparam int SETTLE_EDGES = 4;
  localparam int POWER_ON_EDGES = 40;
  localparam int CORE_RESET_EDGES = 10;
  localparam int REF_RESET_EDGES = 32;
  localparam int READY_EDGE = 260;
  localparam int READY_LIMIT = 320;
  localparam int SECOND_RESET_EDGE = 600;
  localparam int REF_RESET_EDGE = 800;
  localparam int TICK_WAIT_EDGES = 1200;
  localparam int MAX_REPORTS = 12;

  // clocks, 1.0 ns and 6.4 ns, not phase aligned
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;

  always #0.5 clk_core = !clk_core;

  initial begin
    #0.3;
    forever #3.2 clk_ref = !clk_ref;
  end

  // ports
  logic         rst_core_n;
  logic         rst_ref_n;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [511:0] ingress_tdata;
  logic [63:0]  ingress_tkeep;
  logic [23:0]  ingress_tuser;
  logic         ingress_tvalid;
  logic         ingress_tready;
  logic [127:0] descriptor_data;
  logic         descriptor_valid;
  logic         descriptor_ready;
  logic [63:0]  refill_data;
  logic         refill_valid;
  logic         refill_ready;

  lro_top #(
    .SLICES (SLICES)
  ) dut (
    .clk_core         (clk_core),
    .clk_ref          (clk_ref),
    .rst_core_n       (rst_core_n),
    .rst_ref_n        (rst_ref_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ingress_tdata    (ingress_tdata),
    .ingress_tkeep    (ingress_tkeep),
    .ingress_tuser    (ingress_tuser),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .descriptor_data  (descriptor_data),
    .descriptor_valid (descriptor_valid),
    .descriptor_ready (descriptor_ready),
    .refill_data      (refill_data),
    .refill_valid     (refill_valid),
    .refill_ready     (refill_ready)
  );

  // Read the slice gate enables, to see them known and to confirm that they are shut when the
  // second core reset begins. Nothing in the design is driven from here.
  logic [SLICES-1:0] gate_enable;
  logic [SLICES-1:0] slice_clock;

  for (genvar i = 0; i < SLICES; i++) begin : g_probe
    assign gate_enable[i] = dut.g_slice[i].enable;
    assign slice_clock[i] = dut.g_slice[i].slice_clock;
  end

  // count edges, checks and errors
  string phase = "power-on reset";
  logic  checking = 1'b0;
  int    errors = 0;
  int    checks = 0;
  int    edges = 0;
  int    total_edges = 0;

  // report one error, the first few in full
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("four-state: ERROR at %0.1f ns, %s, edge %0d: %s", $realtime, phase, edges, message);
    end else if (errors == MAX_REPORTS + 1) begin
      $display("four-state: further errors are counted only");
    end
  endtask

  // count rising edges of clk_core since the last reset release
  always @(posedge clk_core) begin
    edges <= edges + 1;
    total_edges <= total_edges + 1;
  end

  // An unknown gated clock still counts as an edge in simulation, which would hide a slice that
  // misses its reset, so every slice clock is checked from the first edge on.
  always @(posedge clk_core) begin
    #0.1;
    if ($isunknown(slice_clock)) begin
      fail($sformatf("slice clocks are %b after a clk_core edge", slice_clock));
    end
  end

  // check the control outputs in the middle of every cycle
  always @(negedge clk_core) begin
    if (checking) begin
      checks++;
      if ($isunknown(ingress_tready)) begin
        fail($sformatf("ingress_tready is %b", ingress_tready));
      end
      if ($isunknown(refill_ready)) begin
        fail($sformatf("refill_ready is %b", refill_ready));
      end
      if ($isunknown(descriptor_valid)) begin
        fail($sformatf("descriptor_valid is %b", descriptor_valid));
      end
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b", scan_out));
      end
      if ($isunknown(gate_enable)) begin
        fail($sformatf("slice gate enables are %b", gate_enable));
      end
      if (descriptor_valid === 1'b1) begin
        fail("descriptor_valid is 1 with no traffic");
        if ($isunknown(descriptor_data)) begin
          fail($sformatf("descriptor_data is %h while descriptor_valid is 1", descriptor_data));
        end
      end
    end
  end

  // wait for both ready outputs to rise after a core reset release
  task automatic await_ready();
    int ingress_edge;
    int refill_edge;
    ingress_edge = 0;
    refill_edge = 0;
    while (edges < READY_LIMIT && (ingress_edge == 0 || refill_edge == 0)) begin
      @(negedge clk_core);
      if (ingress_edge == 0 && ingress_tready === 1'b1) begin
        ingress_edge = edges;
      end
      if (refill_edge == 0 && refill_ready === 1'b1) begin
        refill_edge = edges;
      end
    end
    $display("four-state: %s, ingress_tready rose on edge %0d, refill_ready on edge %0d after the release (%0d expected)",
             phase, ingress_edge, refill_edge, READY_EDGE);
    if (ingress_edge != READY_EDGE) begin
      fail($sformatf("ingress_tready rose on edge %0d, not %0d", ingress_edge, READY_EDGE));
    end
    if (refill_edge != READY_EDGE) begin
      fail($sformatf("refill_ready rose on edge %0d, not %0d", refill_edge, READY_EDGE));
    end
  endtask

  // run a number of cycles, checking that both ready outputs hold a value
  task automatic run(input int cycles, input logic ready);
    repeat (cycles) begin
      @(negedge clk_core);
      if (ingress_tready !== ready || refill_ready !== ready) begin
        fail($sformatf("ready outputs are %b and %b, expected %b", ingress_tready, refill_ready, ready));
      end
    end
  endtask

  // leave one input unknown when asked, to see the check fail
  string unknown_input;

  task automatic drive_unknown();
    if (!$value$plusargs("x_input=%s", unknown_input)) begin
      unknown_input = "";
    end
    if (unknown_input == "ingress_tvalid") begin
      ingress_tvalid = 1'bx;
    end else if (unknown_input == "ingress_tdata") begin
      ingress_tdata = 'x;
    end else if (unknown_input == "refill_valid") begin
      refill_valid = 1'bx;
    end else if (unknown_input == "descriptor_ready") begin
      descriptor_ready = 1'bx;
    end else if (unknown_input == "scan_en") begin
      scan_en = 1'bx;
    end else if (unknown_input != "") begin
      fail($sformatf("unknown +x_input=%s", unknown_input));
    end
    if (unknown_input != "") begin
      $display("four-state: %s is held at X throughout the run", unknown_input);
    end
  endtask

  initial begin
    // set every other input to 0, then assert both resets ahead of the first edge
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ingress_tdata = '0;
    ingress_tkeep = '0;
    ingress_tuser = '0;
    ingress_tvalid = 1'b0;
    descriptor_ready = 1'b0;
    refill_data = '0;
    refill_valid = 1'b0;
    drive_unknown();
    #0.1;
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    $display("four-state: power-on, both resets low, registers and SRAMs start at X");

    // start checking a few edges into the reset
    repeat (SETTLE_EDGES) @(posedge clk_core);
    @(negedge clk_core);
    checking = 1'b1;
    $display("four-state: checking from %0.1f ns, after %0d edges in reset", $realtime, SETTLE_EDGES);
    run(POWER_ON_EDGES - SETTLE_EDGES, 1'b0);

    // release both resets
    rst_ref_n = 1'b1;
    rst_core_n = 1'b1;
    edges = 0;
    phase = "after power-on release";
    $display("four-state: both resets released at %0.1f ns", $realtime);
    await_ready();
    run(SECOND_RESET_EDGE - edges, 1'b1);

    // second core reset with the slice gates shut
    phase = "second core reset";
    $display("four-state: core reset at %0.1f ns, slice gate enables %b", $realtime, gate_enable);
    if (gate_enable !== '0) begin
      fail($sformatf("slice gates not all shut when the reset begins (enables %b)", gate_enable));
    end
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk_core);
    run(CORE_RESET_EDGES - 2, 1'b0);
    rst_core_n = 1'b1;
    edges = 0;
    phase = "after second core release";
    $display("four-state: core reset released at %0.1f ns", $realtime);
    await_ready();
    run(REF_RESET_EDGE - edges, 1'b1);

    // reference reset alone, the ports keep running
    phase = "reference reset";
    $display("four-state: reference reset at %0.1f ns", $realtime);
    rst_ref_n = 1'b0;
    run(REF_RESET_EDGES, 1'b1);
    rst_ref_n = 1'b1;
    phase = "after reference release";
    $display("four-state: reference reset released at %0.1f ns, next tick due after 1005 ns", $realtime);
    run(TICK_WAIT_EDGES, 1'b1);

    // report the verdict
    $display("four-state: %0d core cycles, %0d checks, %0d errors", total_edges, checks, errors);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
