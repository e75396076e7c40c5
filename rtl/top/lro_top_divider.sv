// Microsecond tick divider
module lro_top_divider (
  input  logic clk,
  input  logic rst_n,
  output logic toggle
);

  // 156.25 MHz times 4/625 is exactly 1 MHz on average.
  logic [9:0] fraction;
  logic [9:0] sum;

  assign sum = fraction + 10'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fraction <= 10'd0;
      toggle <= 1'b0;
    end else if (sum >= 10'd625) begin
      fraction <= sum - 10'd625;
      toggle <= !toggle;
    end else begin
      fraction <= sum;
    end
  end

endmodule
