// Flow slice
module lro_slice
  import lro_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic [2:0]              config_slice_id,
  input  logic [TIME_BITS-1:0]    time_now,
  input  logic                    time_tick,

  input  logic                    insert_valid,
  output logic                    insert_ready,
  input  logic [INSERT_WIDTH-1:0] insert_data,

  input  logic                    refill_valid,
  output logic                    refill_ready,
  input  logic [63:0]             refill_data,

  output logic                    descriptor_valid,
  input  logic                    descriptor_ready,
  output logic [RECORD_WIDTH-1:0] descriptor_data,

  output logic                    status_busy,
  output logic                    status_init_done
);

endmodule
