// Slice records
package lro_slice_pkg;

  // flow state word, 123 bits of a 128-bit bank word
  typedef struct packed {
    logic        open;
    logic        linked;
    logic [31:0] digest;
    logic [23:0] handle;
    logic [15:0] bytes;
    logic [7:0]  segments;
    logic [15:0] rtp_expected;
    logic        rtp_valid;
    logic [14:0] deadline;
    logic [8:0]  link;
  } flow_word_t;

  localparam int FLOW_WORD_BITS = 123;

  // timer wheel bucket
  typedef struct packed {
    logic       level;
    logic [7:0] index;
  } bucket_t;

  // head of one bank's list in a bucket
  typedef struct packed {
    logic       valid;
    logic [8:0] flow;
  } list_head_t;

  // handle pack entry
  typedef struct packed {
    logic [8:0]  flow;
    logic [23:0] handle;
  } handle_entry_t;

  // handle record waiting for egress
  typedef struct packed {
    handle_entry_t first;
    handle_entry_t second;
    handle_entry_t third;
    logic [1:0]    count;
  } handle_set_t;

  // descriptor queue entry
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  reason;
    logic [8:0]  flow;
    logic [23:0] handle;
    logic [15:0] bytes;
    logic [7:0]  segments;
  } queue_entry_t;

  // queue entry kinds
  localparam logic [1:0] KIND_DESCRIPTOR = 2'd0;
  localparam logic [1:0] KIND_AFTER_HANDLES = 2'd1;
  localparam logic [1:0] KIND_HANDLES = 2'd2;

  // engine flow operations
  localparam logic [1:0] OP_VISIT = 2'd0;
  localparam logic [1:0] OP_RELINK = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

endpackage
