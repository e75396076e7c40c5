// Round-robin merge stage
module lro_top_merge #(
  parameter int INPUTS = 2,
  parameter int WIDTH = 128
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [INPUTS-1:0]            in_valid,
  output logic [INPUTS-1:0]            in_ready,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [WIDTH-1:0]             out_data
);

  logic [INPUTS-1:0] after_turn;
  logic [INPUTS-1:0] preferred;
  logic [INPUTS-1:0] grant;
  logic              stage_ready;
  logic [WIDTH-1:0]  granted_data;

  // pick the first valid input after the last grant
  assign preferred = in_valid & after_turn;
  assign grant = preferred != '0 ? preferred & (~preferred + 1'b1) : in_valid & (~in_valid + 1'b1);
  assign in_ready = stage_ready ? grant : '0;

  always_comb begin
    granted_data = '0;
    for (int k = 0; k < INPUTS; k++) begin
      granted_data = granted_data | ({WIDTH{grant[k]}} & in_data[k]);
    end
  end

  // rotate priority past the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_turn <= '1;
    end else if (stage_ready && in_valid != '0) begin
      after_turn <= ~(grant | (grant - 1'b1));
    end
  end

  // register the stage
  lro_skid #(
    .WIDTH (WIDTH)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid != '0),
    .in_ready  (stage_ready),
    .in_data   (granted_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
