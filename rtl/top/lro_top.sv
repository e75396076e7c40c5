// Lovebird-LRO top level
module lro_top
  import lro_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         rst_core_n,
  input  logic         rst_ref_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [511:0] ingress_tdata,
  input  logic [63:0]  ingress_tkeep,
  input  logic [23:0]  ingress_tuser,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  output logic [127:0] descriptor_data,
  output logic         descriptor_valid,
  input  logic         descriptor_ready,

  input  logic [63:0]  refill_data,
  input  logic         refill_valid,
  output logic         refill_ready
);

endmodule
