// Insert close rules
module lro_slice_rules (
  input  logic         open,
  input  logic [31:0]  stored_digest,
  input  logic [15:0]  bytes,
  input  logic [7:0]   segments,
  input  logic [15:0]  rtp_expected,
  input  logic         rtp_expected_valid,
  input  logic [31:0]  digest,
  input  logic [16:0]  headroom,
  input  logic [15:0]  rtp_sequence,
  input  logic         rtp_valid,

  output logic         collision,
  output logic         gap,
  output logic         close_old,
  output logic         add,
  output logic         close_add
);

  logic over;
  logic at_limit;
  logic last_segment;

  // Compare the stored count against limit - length, which the input
  // stage registered, so that no add sits in front of the compare.
  assign collision = open && (stored_digest != digest);
  assign gap = open && rtp_valid && rtp_expected_valid && (rtp_expected != rtp_sequence);
  assign over = open && (headroom[16] || (bytes > headroom[15:0]));
  assign at_limit = !headroom[16] && (bytes == headroom[15:0]);
  assign last_segment = segments == 8'd254;

  // close priority
  assign close_old = collision || gap || over;
  assign add = open && !close_old;
  assign close_add = add && (at_limit || last_segment);

endmodule
