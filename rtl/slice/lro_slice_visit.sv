// Timer engine flow visit
module lro_slice_visit
  import lro_pkg::*;
  import lro_slice_pkg::*;
(
  input  flow_word_t   word,
  input  logic [8:0]   flow,
  input  logic [1:0]   operation,
  input  logic [14:0]  walk_time,
  input  logic         push_loaded,
  input  bucket_t      push_bucket,
  input  list_head_t   push_head,
  input  bucket_t      plan_bucket,
  input  list_head_t   plan_head,

  output flow_word_t   next_word,
  output logic         close,
  output logic         unlink,
  output logic [2:0]   close_reason,
  output logic         push_relink,
  output logic         plan_relink,
  output logic         defer,
  output bucket_t      target,
  output logic         walk_end
);

  logic [14:0] ahead;
  logic        expired;
  logic        near;
  logic        flushing;
  logic        expire;
  logic        relink;
  logic        push_near;
  logic        push_far;
  logic        plan_near;
  logic        plan_far;

  // Judge the deadline by the sign of its 15-bit distance from walk time.
  assign ahead = word.deadline - walk_time;
  assign expired = (ahead == 15'd0) || ahead[14];
  assign near = ahead[14:8] == 7'd0;

  // target bucket
  assign target.level = !near;
  assign target.index = near ? word.deadline[7:0] : {2'b00, word.deadline[13:8]};

  // decide
  assign flushing = operation == OP_FLUSH;
  assign unlink = !flushing && word.linked && !word.open;
  assign expire = !flushing && word.linked && word.open && expired;
  assign relink = !flushing && word.linked && word.open && !expired;
  // Compare both bucket forms straight from the word and pick by distance
  // last, so the compares run beside the subtract.
  assign push_near = push_loaded && !push_bucket.level && (word.deadline[7:0] == push_bucket.index);
  assign push_far = push_loaded && push_bucket.level && (word.deadline[13:8] == push_bucket.index[5:0]);
  assign plan_near = !plan_bucket.level && (word.deadline[7:0] == plan_bucket.index);
  assign plan_far = plan_bucket.level && (word.deadline[13:8] == plan_bucket.index[5:0]);
  assign push_relink = relink && (near ? push_near : push_far);
  assign plan_relink = relink && !push_relink && (operation == OP_RELINK) && (near ? plan_near : plan_far);
  assign defer = relink && !push_relink && !plan_relink;
  assign close = expire || (flushing && word.open);
  assign close_reason = flushing ? REASON_FLUSH : REASON_TIMER;
  assign walk_end = !word.linked || (word.link == flow);

  // next flow word
  always_comb begin
    next_word = word;
    if (close) begin
      next_word.open = 1'b0;
    end
    if (unlink || expire) begin
      next_word.linked = 1'b0;
    end
    if (push_relink) begin
      next_word.link = push_head.valid ? push_head.flow : flow;
    end
    if (plan_relink) begin
      next_word.link = plan_head.valid ? plan_head.flow : flow;
    end
  end

endmodule
