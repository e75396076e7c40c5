// Clock gate model for the scan shift simulation, copied to each gate size

// The Liberty gives the gate as a state table, which Yosys cannot read, so
// the gate is written out here as its enable latch and AND gate.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
