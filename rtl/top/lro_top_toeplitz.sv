// Toeplitz hash network
module lro_top_toeplitz #(
  parameter int                  INPUT_BITS = 288,
  parameter int                  KEY_BITS = 320,
  parameter logic [KEY_BITS-1:0] KEY = '0,
  parameter int                  GROUPS = 4,
  parameter logic [31:0]         USED = '1
) (
  input  logic [INPUT_BITS-1:0]   data,
  output logic [GROUPS-1:0][31:0] partial
);

  localparam int GROUP_BITS = INPUT_BITS / GROUPS;

  // Stream bit i, counted from the MSB of the first byte, adds the 32 key bits that start i bits
  // below the key's MSB. In vector indices, data bit p reaches output bit b through key bit
  // KEY_OFFSET + b + p.
  localparam int KEY_OFFSET = KEY_BITS - INPUT_BITS - 31;

  // fixed XOR tree per group and used bit
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 32; b++) begin : g_bit
      if (USED[b]) begin : g_used
        assign partial[g][b] = ^(data[g*GROUP_BITS +: GROUP_BITS] & KEY[KEY_OFFSET + b + g*GROUP_BITS +: GROUP_BITS]);
      end else begin : g_unused
        assign partial[g][b] = 1'b0;
      end
    end
  end

endmodule
