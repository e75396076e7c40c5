// Insert update rules
module lro_slice_update
  import lro_pkg::*;
  import lro_slice_pkg::*;
(
  input  flow_word_t   word,
  input  logic [8:0]   flow,
  input  logic         bypass,
  input  logic [31:0]  digest,
  input  logic [15:0]  length,
  input  logic         oversize,
  input  logic [23:0]  handle,
  input  logic [15:0]  rtp_next,
  input  logic         rtp_valid,
  input  logic [14:0]  deadline,
  input  logic [8:0]   push_link,
  input  logic         in_pack,
  input  logic         pack_two,
  input  logic         collision,
  input  logic         gap,
  input  logic         close_old,
  input  logic         add,
  input  logic         close_add,

  output flow_word_t   next_word,
  output logic         push,
  output queue_entry_t first_entry,
  output logic         first_valid,
  output queue_entry_t second_entry,
  output logic         second_valid,
  output logic         pack_add,
  output logic         pack_flush
);

  logic        start;
  logic [15:0] sum;
  logic [7:0]  segments_next;
  logic [2:0]  old_reason;

  queue_entry_t old_entry;
  queue_entry_t add_entry;
  queue_entry_t own_entry;
  queue_entry_t bypass_entry;
  queue_entry_t marker_entry;

  // next state
  assign start = !add;
  assign push = !bypass && !word.linked && !oversize;

  always_comb begin
    if (collision) begin
      old_reason = REASON_COLLISION;
    end else if (gap) begin
      old_reason = REASON_GAP;
    end else begin
      old_reason = REASON_SIZE;
    end
  end

  // sums
  assign sum = word.bytes + length;
  assign segments_next = word.segments + 8'd1;

  // next flow word
  always_comb begin
    next_word = word;
    next_word.open = start ? !oversize : !close_add;
    next_word.linked = word.linked || push;
    next_word.digest = digest;
    next_word.rtp_expected = rtp_next;
    next_word.rtp_valid = rtp_valid;
    if (start) begin
      next_word.handle = handle;
      next_word.bytes = length;
      next_word.segments = 8'd1;
      next_word.deadline = deadline;
    end else begin
      next_word.bytes = sum;
      next_word.segments = segments_next;
    end
    if (push) begin
      next_word.link = push_link;
    end
  end

  // candidate records
  always_comb begin
    old_entry.kind = in_pack ? KIND_AFTER_HANDLES : KIND_DESCRIPTOR;
    old_entry.reason = old_reason;
    old_entry.flow = flow;
    old_entry.handle = word.handle;
    old_entry.bytes = word.bytes;
    old_entry.segments = word.segments;

    add_entry.kind = KIND_AFTER_HANDLES;
    add_entry.reason = REASON_SIZE;
    add_entry.flow = flow;
    add_entry.handle = word.handle;
    add_entry.bytes = sum;
    add_entry.segments = segments_next;

    own_entry.kind = KIND_DESCRIPTOR;
    own_entry.reason = REASON_SIZE;
    own_entry.flow = flow;
    own_entry.handle = handle;
    own_entry.bytes = length;
    own_entry.segments = 8'd1;

    bypass_entry.kind = KIND_DESCRIPTOR;
    bypass_entry.reason = REASON_BYPASS;
    bypass_entry.flow = flow;
    bypass_entry.handle = handle;
    bypass_entry.bytes = 16'd0;
    bypass_entry.segments = 8'd1;

    marker_entry = '0;
    marker_entry.kind = KIND_HANDLES;
  end

  // select the records
  always_comb begin
    if (bypass) begin
      first_entry = bypass_entry;
    end else if (close_old) begin
      first_entry = old_entry;
    end else if (close_add) begin
      first_entry = add_entry;
    end else if (add) begin
      first_entry = marker_entry;
    end else begin
      first_entry = own_entry;
    end
  end

  assign first_valid = bypass || close_old || (add && (close_add || pack_two)) || (!word.open && oversize);
  assign second_entry = own_entry;
  assign second_valid = !bypass && close_old && oversize;

  // handle pack
  assign pack_add = !bypass && add;
  assign pack_flush = !bypass && ((close_old && in_pack) || (add && (close_add || pack_two)));

endmodule
