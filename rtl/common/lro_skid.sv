// Two-entry skid buffer
module lro_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;
  logic             out_take;

  assign in_take = in_valid && in_ready;
  assign out_take = out_valid && out_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_take || !out_valid) begin
      out_valid <= spare_valid || in_take;
    end
  end

  always_ff @(posedge clk) begin
    if ((out_take || !out_valid) && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare register, filled when the output stalls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (out_take || !out_valid) begin
      spare_valid <= 1'b0;
    end else if (in_take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && out_valid && !out_take) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
