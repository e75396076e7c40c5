// Timer engine
module lro_slice_timer
  import lro_pkg::*;
  import lro_slice_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_active,
  input  logic [7:0]    init_address,
  input  logic [14:0]   time_now,
  input  logic          time_jump,

  output logic [14:0]   push_time,
  output logic          push_loaded,
  output bucket_t       push_bucket,
  output list_head_t [1:0] push_head,
  output logic          push_detach,
  input  logic          swap_request,
  input  bucket_t       swap_request_bucket,
  input  logic [13:0]   swap_request_timeout,
  input  logic          flush_start,

  input  logic          insert_push,
  input  logic [8:0]    insert_flow,

  output logic          engine_request,
  output logic [8:0]    engine_flow,
  output logic [8:0]    engine_flow_other,
  output logic          engine_either,
  input  logic [8:0]    engine_flow_taken,
  input  logic          engine_launch,
  input  logic          engine_probe,
  output logic          engine_active,
  output logic          engine_active_probe,
  output logic [8:0]    engine_active_flow,
  output flow_word_t    engine_word,
  input  flow_word_t    engine_read_word,

  input  logic [5:0]    main_free,
  input  logic [4:0]    handle_free,
  output logic          close_valid,
  output queue_entry_t  close_entry,
  output logic          busy
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SWAP_READ,
    STATE_SWAP_SWITCH,
    STATE_SWAP_WRITE,
    STATE_DETACH_READ,
    STATE_DETACH_WRITE,
    STATE_DETACH_REGISTER,
    STATE_WALK,
    STATE_HEAD_READ,
    STATE_HEAD_WAIT,
    STATE_RELINK,
    STATE_HEAD_WRITE,
    STATE_FLUSH
  } state_t;

  state_t      state;
  state_t      state_next;

  // times
  logic [14:0] push_time_q;
  logic [14:0] walk_time;
  logic [14:0] push_time_next;
  logic [14:0] walk_time_next;

  // push register
  logic        push_loaded_q;
  bucket_t     push_bucket_q;
  list_head_t [1:0] push_head_q;
  logic [13:0] push_timeout;

  // swap and write-back
  bucket_t     swap_bucket;
  logic [14:0] swap_time;
  logic [13:0] swap_timeout;
  bucket_t     swap_bucket_next;
  logic [14:0] swap_time_next;
  logic [13:0] swap_timeout_next;
  logic        back_valid;
  bucket_t     back_bucket;
  list_head_t [1:0] back_head;

  // bucket walk, one list per bank
  logic [1:0]  walking;
  logic [1:0][8:0] walk_flow;
  logic        level0_pending;
  bucket_t     detach_bucket;
  logic [1:0]  walking_next;
  logic [1:0][8:0] walk_flow_next;
  logic        level0_pending_next;
  bucket_t     detach_bucket_next;
  logic        walk_bank;

  // relink plan
  bucket_t     plan_bucket;
  list_head_t [1:0] plan_head;
  logic [8:0]  relink_flow;
  bucket_t     plan_bucket_next;
  logic [8:0]  relink_flow_next;

  // While a relink waits for its bank, the walk of the other bank goes on
  // until one of its flows needs a relink of its own. That flow is left in
  // place and visited again after the relink.
  logic        relink_hold;
  logic        relink_hold_next;
  logic        relink_taken;

  // A relink that gives way to a reload reads its target heads again, because
  // the reload may load or write back that bucket.
  logic        relink_resume;
  logic        relink_resume_next;

  // Flush walk, one count per bank. Each bank goes in index order, and the
  // engine takes whichever bank the insert of the slot leaves free.
  logic [1:0][8:0] flush_remaining;
  logic [1:0][7:0] flush_index;
  logic [1:0][8:0] flush_remaining_next;
  logic [1:0][7:0] flush_index_next;
  logic [1:0]  flush_pending;
  logic        flush_bank;
  logic        flush_last;
  logic        flush_first;

  // time register write seen at the pin, not yet applied to the walk
  logic        jump_pending;
  logic        jump_pending_next;
  logic        jump;

  // An insert swap is not taken twice in a row while other work waits, so
  // headers that alternate timeouts cannot starve the walks.
  logic        swap_last;
  logic        swap_last_next;
  logic        other_work;

  // flow operation in its write cycle
  logic        operation_valid;
  logic        operation_probe;
  logic        operation_taken;
  logic        operation_write;
  logic [1:0]  operation_kind;
  logic [8:0]  operation_flow;
  logic [1:0]  request_kind;

  // wheel read data
  logic [31:0] wheel0_read_data;
  logic [27:0] wheel1_read_data;
  list_head_t [1:0] wheel_head;

  // visit results
  logic        visit_close;
  logic        visit_unlink;
  logic [2:0]  visit_reason;
  logic        visit_push_relink;
  logic        visit_plan_relink;
  logic        visit_defer;
  bucket_t     visit_target;
  logic        visit_walk_end;

  // input stage view of the push register
  assign push_time = (state == STATE_SWAP_SWITCH) ? swap_time : push_time_q;
  assign push_loaded = (state == STATE_SWAP_SWITCH) || push_loaded_q;
  assign push_bucket = (state == STATE_SWAP_SWITCH) ? swap_bucket : push_bucket_q;
  assign push_head = push_head_q;
  assign push_detach = state == STATE_DETACH_REGISTER;

  // flow operation request
  logic room;

  assign room = (main_free >= 6'd3) && (handle_free >= 5'd2);

  assign flush_pending[0] = flush_remaining[0] != 9'd0;
  assign flush_pending[1] = flush_remaining[1] != 9'd0;

  // Without an insert in the way the flush takes the bank with more flows
  // left, so it visits the flows in index order.
  assign flush_first = flush_remaining[1] > flush_remaining[0];

  always_comb begin
    engine_flow = {flush_index[flush_first], flush_first};
    engine_flow_other = {flush_index[!flush_first], !flush_first};
    engine_either = 1'b0;
    request_kind = OP_FLUSH;
    if (state == STATE_FLUSH) begin
      engine_either = flush_pending == 2'b11;
    end
    // offer both lists, or the relink and the other bank's list
    if (state == STATE_WALK) begin
      engine_flow = walking[0] ? walk_flow[0] : walk_flow[1];
      engine_flow_other = walk_flow[1];
      engine_either = walking == 2'b11;
      request_kind = OP_VISIT;
    end else if (state == STATE_RELINK) begin
      engine_flow = relink_flow;
      engine_flow_other = walk_flow[!relink_flow[0]];
      engine_either = walking[!relink_flow[0]] && !relink_hold;
      request_kind = OP_RELINK;
    end
  end

  assign engine_request = !init_active && !operation_valid && room && ((state == STATE_WALK) || (state == STATE_RELINK) || (state == STATE_FLUSH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= engine_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_launch) begin
      operation_kind <= (request_kind == OP_RELINK && engine_flow_taken[0] != relink_flow[0]) ? OP_VISIT : request_kind;
      operation_flow <= engine_flow_taken;
      operation_probe <= engine_probe;
    end
  end

  assign engine_active = operation_valid;
  assign engine_active_probe = operation_probe;
  assign engine_active_flow = operation_flow;

  // visit the flow
  lro_slice_visit u_visit (
    .word            (engine_read_word),
    .flow            (operation_flow),
    .operation       (operation_kind),
    .walk_time       (walk_time),
    .push_loaded     (push_loaded_q),
    .push_bucket     (push_bucket_q),
    .push_head       (push_head_q[operation_flow[0]]),
    .plan_bucket     (plan_bucket),
    .plan_head       (plan_head[operation_flow[0]]),
    .next_word       (engine_word),
    .close           (visit_close),
    .unlink          (visit_unlink),
    .close_reason    (visit_reason),
    .push_relink     (visit_push_relink),
    .plan_relink     (visit_plan_relink),
    .defer           (visit_defer),
    .target          (visit_target),
    .walk_end        (visit_walk_end)
  );

  // A read-only operation counts only when its flow needs no write, otherwise
  // it is dropped and asked again.
  assign operation_write = operation_valid && !operation_probe;
  assign operation_taken = operation_write || (operation_valid && !visit_close && !visit_unlink && !visit_push_relink && !visit_plan_relink);

  // close record
  assign close_valid = operation_write && visit_close;
  assign close_entry.kind = KIND_DESCRIPTOR;
  assign close_entry.reason = visit_reason;
  assign close_entry.flow = operation_flow;
  assign close_entry.handle = engine_read_word.handle;
  assign close_entry.bytes = engine_read_word.bytes;
  assign close_entry.segments = engine_read_word.segments;

  // next push bucket after a tick
  logic [13:0] tick_deadline;
  bucket_t     tick_bucket;
  logic        time_moved;
  logic        time_swap;
  logic [14:0] walk_step;

  assign tick_deadline = time_now[13:0] + push_timeout;
  assign tick_bucket.level = push_timeout[13:8] != 6'd0;
  assign tick_bucket.index = tick_bucket.level ? {2'b00, tick_deadline[13:8]} : tick_deadline[7:0];
  assign time_moved = time_now != push_time_q;
  assign time_swap = time_moved && push_loaded_q && (tick_bucket != push_bucket_q);
  assign walk_step = walk_time + 15'd1;

  // sequencer
  logic interrupt;

  // A walk or flush goes on straight from its write cycle only when nothing
  // else waits, so the decision that follows the bank read stays short.
  assign interrupt = swap_request || time_moved || jump_pending;

  // A walk, flush or relink that waits for queue room or a bank gives way to a
  // tick or a time write, so inserts never take a deadline from a stale push
  // time. It gives way to an insert swap only while it waits for room, because
  // a relink that gave way to each swap while it waits for a bank could come
  // back in the same slot phase every time and never get its bank.
  logic give_way;

  assign give_way = (time_moved || jump_pending || (swap_request && !room)) && !operation_valid && !engine_launch;

  // The flush ends with the visit that leaves both bank counts at zero.
  assign flush_bank = operation_flow[0];
  assign walk_bank = operation_flow[0];
  assign relink_taken = operation_taken && (operation_kind == OP_RELINK);
  assign flush_last = (flush_remaining[flush_bank] == 9'd1) && !flush_pending[!flush_bank];

  // A time write applies in the idle state, from the pin flag or the held flag.
  assign jump = time_jump || jump_pending;

  always_comb begin
    state_next = state;
    push_time_next = push_time_q;
    walk_time_next = walk_time;
    swap_bucket_next = swap_bucket;
    swap_time_next = swap_time;
    swap_timeout_next = swap_timeout;
    walking_next = walking;
    walk_flow_next = walk_flow;
    level0_pending_next = level0_pending;
    detach_bucket_next = detach_bucket;
    plan_bucket_next = plan_bucket;
    relink_flow_next = relink_flow;
    relink_hold_next = relink_hold;
    relink_resume_next = relink_resume;
    flush_remaining_next = flush_remaining;
    flush_index_next = flush_index;
    swap_last_next = swap_last;
    jump_pending_next = jump;
    // A tick that the push time has not taken yet counts as other work, so
    // that a run of insert swaps cannot hold the push time behind.
    other_work = (walking != 2'b00) || level0_pending || (walk_time != push_time_q) || (flush_pending != 2'b00) || jump ||
                 time_moved || relink_resume;

    case (state)
      STATE_IDLE: begin
        // ticks during the sweep move the time but start no walk
        if (init_active) begin
          jump_pending_next = 1'b0;
          push_time_next = time_now;
          walk_time_next = time_now;
        end else begin
          swap_last_next = 1'b0;
          if (swap_request && !(swap_last && other_work)) begin
            swap_last_next = 1'b1;
            state_next = STATE_SWAP_READ;
            swap_bucket_next = swap_request_bucket;
            swap_time_next = push_time_q;
            swap_timeout_next = swap_request_timeout;
          end else if (time_swap) begin
            state_next = STATE_SWAP_READ;
            swap_bucket_next = tick_bucket;
            swap_time_next = time_now;
            swap_timeout_next = push_timeout;
          end else begin
            if (time_moved) begin
              push_time_next = time_now;
            end
            // A time write restarts the walk at the new time, with no walk of the skipped buckets.
            if (jump) begin
              jump_pending_next = 1'b0;
              walk_time_next = time_now;
            end else if (relink_resume) begin
              relink_resume_next = 1'b0;
              state_next = STATE_HEAD_READ;
            end else if (walking != 2'b00) begin
              state_next = STATE_WALK;
            end else if (level0_pending) begin
              level0_pending_next = 1'b0;
              detach_bucket_next.level = 1'b0;
              detach_bucket_next.index = walk_time[7:0];
              state_next = STATE_DETACH_READ;
            end else if (walk_time != push_time_q) begin
              walk_time_next = walk_step;
              // every 256 ticks cascade level 1 before walking level 0
              if (walk_step[7:0] == 8'd0) begin
                level0_pending_next = 1'b1;
                detach_bucket_next.level = 1'b1;
                detach_bucket_next.index = {2'b00, walk_step[13:8]};
              end else begin
                detach_bucket_next.level = 1'b0;
                detach_bucket_next.index = walk_step[7:0];
              end
              state_next = STATE_DETACH_READ;
            end else if (flush_pending != 2'b00) begin
              state_next = STATE_FLUSH;
            end
          end
          // take a list held by the push register from the register
          if (state_next == STATE_DETACH_READ && push_loaded_q && (detach_bucket_next == push_bucket_q)) begin
            state_next = STATE_DETACH_REGISTER;
          end
        end
      end
      STATE_SWAP_READ: begin
        state_next = STATE_SWAP_SWITCH;
      end
      STATE_SWAP_SWITCH: begin
        state_next = STATE_SWAP_WRITE;
        push_time_next = swap_time;
      end
      STATE_DETACH_READ: begin
        state_next = STATE_DETACH_WRITE;
      end
      STATE_DETACH_WRITE: begin
        state_next = STATE_IDLE;
        for (int b = 0; b < 2; b++) begin
          walking_next[b] = wheel_head[b].valid;
          walk_flow_next[b] = wheel_head[b].flow;
        end
      end
      STATE_DETACH_REGISTER: begin
        state_next = STATE_IDLE;
        for (int b = 0; b < 2; b++) begin
          walking_next[b] = push_head_q[b].valid;
          walk_flow_next[b] = push_head_q[b].flow;
        end
      end
      STATE_WALK: begin
        if (operation_taken) begin
          walking_next[walk_bank] = !visit_walk_end;
          walk_flow_next[walk_bank] = engine_read_word.link;
          if (visit_defer) begin
            state_next = STATE_HEAD_READ;
            plan_bucket_next = visit_target;
            relink_flow_next = operation_flow;
          end else if ((visit_walk_end && !walking[!walk_bank]) || interrupt) begin
            state_next = STATE_IDLE;
          end
        end else if (give_way) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_HEAD_READ: begin
        state_next = STATE_HEAD_WAIT;
      end
      STATE_HEAD_WAIT: begin
        state_next = STATE_RELINK;
        relink_hold_next = 1'b0;
      end
      STATE_RELINK: begin
        // a visit of the other bank's list
        if (operation_taken && !relink_taken) begin
          if (visit_defer) begin
            relink_hold_next = 1'b1;
          end else begin
            walking_next[walk_bank] = !visit_walk_end;
            walk_flow_next[walk_bank] = engine_read_word.link;
          end
        end
        // the relink itself
        if (relink_taken) begin
          if (visit_defer) begin
            state_next = STATE_HEAD_READ;
            plan_bucket_next = visit_target;
          end else if (visit_plan_relink && operation_write) begin
            state_next = STATE_HEAD_WRITE;
          end else begin
            state_next = STATE_IDLE;
          end
        end
        // give up the heads read and take them again after the reload
        if (give_way) begin
          relink_resume_next = 1'b1;
          state_next = STATE_IDLE;
        end
      end
      STATE_FLUSH: begin
        if (operation_taken) begin
          flush_index_next[flush_bank] = flush_index[flush_bank] + 8'd1;
          flush_remaining_next[flush_bank] = flush_remaining[flush_bank] - 9'd1;
          if (interrupt || (walking != 2'b00) || level0_pending || (walk_time != push_time_q) || flush_last) begin
            state_next = STATE_IDLE;
          end
        end else if (give_way) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    if (flush_start) begin
      flush_remaining_next[0] = 9'd256;
      flush_remaining_next[1] = 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      push_time_q <= '0;
      walk_time <= '0;
      walking <= 2'b00;
      level0_pending <= 1'b0;
      swap_last <= 1'b0;
      flush_remaining <= '0;
      flush_index <= '0;
      jump_pending <= 1'b0;
      relink_resume <= 1'b0;
    end else begin
      state <= state_next;
      push_time_q <= push_time_next;
      walk_time <= walk_time_next;
      walking <= walking_next;
      level0_pending <= level0_pending_next;
      swap_last <= swap_last_next;
      flush_remaining <= flush_remaining_next;
      flush_index <= flush_index_next;
      jump_pending <= jump_pending_next;
      relink_resume <= relink_resume_next;
    end
  end

  always_ff @(posedge clk) begin
    swap_bucket <= swap_bucket_next;
    swap_time <= swap_time_next;
    swap_timeout <= swap_timeout_next;
    walk_flow <= walk_flow_next;
    detach_bucket <= detach_bucket_next;
    plan_bucket <= plan_bucket_next;
    relink_flow <= relink_flow_next;
    relink_hold <= relink_hold_next;
  end

  // relink heads
  always_ff @(posedge clk) begin
    if (state == STATE_HEAD_WAIT) begin
      plan_head <= wheel_head;
    end
  end

  // pushes into the register, per bank
  logic [1:0] insert_push_bank;
  logic [1:0] relink_push_bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      insert_push_bank[b] = insert_push && (insert_flow[0] == b[0]);
      relink_push_bank[b] = operation_write && visit_push_relink && (operation_flow[0] == b[0]);
    end
  end

  // Push register. An insert and an engine relink of one edge always write
  // different banks, because they own different banks in that slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_loaded_q <= 1'b0;
    end else if (state == STATE_SWAP_SWITCH) begin
      push_loaded_q <= 1'b1;
    end
  end

  // One process a bank, so that each member is written at a constant index.
  for (genvar b = 0; b < 2; b++) begin : g_push_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_head_q[b].valid <= 1'b0;
      end else if (state == STATE_SWAP_SWITCH) begin
        push_head_q[b].valid <= wheel_head[b].valid;
      end else if (relink_push_bank[b] || insert_push_bank[b]) begin
        push_head_q[b].valid <= 1'b1;
      end else if (state == STATE_DETACH_REGISTER) begin
        push_head_q[b].valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (state == STATE_SWAP_SWITCH) begin
        push_head_q[b].flow <= wheel_head[b].flow;
      end else if (relink_push_bank[b]) begin
        push_head_q[b].flow <= operation_flow;
      end else if (insert_push_bank[b]) begin
        push_head_q[b].flow <= insert_flow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SWAP_SWITCH) begin
      push_bucket_q <= swap_bucket;
      push_timeout <= swap_timeout;
    end
  end

  // write-back register, with a push of the switch edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else if (state == STATE_SWAP_SWITCH) begin
      back_valid <= push_loaded_q;
    end else if (state == STATE_SWAP_WRITE) begin
      back_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_SWAP_SWITCH) begin
      back_bucket <= push_bucket_q;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_back_bank
    always_ff @(posedge clk) begin
      if (state == STATE_SWAP_SWITCH) begin
        back_head[b].valid <= insert_push_bank[b] || push_head_q[b].valid;
        back_head[b].flow <= insert_push_bank[b] ? insert_flow : push_head_q[b].flow;
      end
    end
  end

  // wheel access
  logic        wheel0_enable;
  logic        wheel1_enable;
  logic        wheel_write;
  logic [7:0]  wheel_index;
  list_head_t [1:0] wheel_write_data;
  logic        read_level;

  always_comb begin
    wheel_index = plan_bucket.index;
    wheel_write = 1'b0;
    wheel_write_data = '0;
    wheel0_enable = 1'b0;
    wheel1_enable = 1'b0;
    case (state)
      STATE_SWAP_READ: begin
        wheel_index = swap_bucket.index;
        wheel0_enable = !swap_bucket.level;
        wheel1_enable = swap_bucket.level;
      end
      STATE_SWAP_WRITE: begin
        wheel_index = back_bucket.index;
        wheel_write = 1'b1;
        wheel_write_data = back_head;
        wheel0_enable = back_valid && !back_bucket.level;
        wheel1_enable = back_valid && back_bucket.level;
      end
      STATE_DETACH_READ: begin
        wheel_index = detach_bucket.index;
        wheel0_enable = !detach_bucket.level;
        wheel1_enable = detach_bucket.level;
      end
      STATE_DETACH_WRITE: begin
        wheel_index = detach_bucket.index;
        wheel_write = 1'b1;
        wheel0_enable = !detach_bucket.level;
        wheel1_enable = detach_bucket.level;
      end
      STATE_HEAD_READ: begin
        wheel0_enable = !plan_bucket.level;
        wheel1_enable = plan_bucket.level;
      end
      STATE_HEAD_WRITE: begin
        wheel_write = 1'b1;
        wheel_write_data = plan_head;
        // an unknown bank writes neither head
        case (relink_flow[0])
          1'b0: wheel_write_data[0] = {1'b1, relink_flow};
          1'b1: wheel_write_data[1] = {1'b1, relink_flow};
          default: begin
          end
        endcase
        wheel0_enable = !plan_bucket.level;
        wheel1_enable = plan_bucket.level;
      end
      default: begin
      end
    endcase
    if (init_active) begin
      wheel_index = init_address;
      wheel_write = 1'b1;
      wheel_write_data = '0;
      wheel0_enable = 1'b1;
      wheel1_enable = 1'b1;
    end
  end

  lro_ram_256x32 u_wheel_level0 (
    .clk        (clk),
    .enable     (wheel0_enable),
    .write      (wheel_write),
    .address    (wheel_index),
    .write_data ({12'd0, wheel_write_data}),
    .read_data  (wheel0_read_data)
  );

  lro_ram_64x28 u_wheel_level1 (
    .clk        (clk),
    .enable     (wheel1_enable),
    .write      (wheel_write),
    .address    (wheel_index[5:0]),
    .write_data ({8'd0, wheel_write_data}),
    .read_data  (wheel1_read_data)
  );

  // level of the read in the previous cycle
  always_comb begin
    case (state)
      STATE_SWAP_SWITCH: read_level = swap_bucket.level;
      STATE_DETACH_WRITE: read_level = detach_bucket.level;
      default: read_level = plan_bucket.level;
    endcase
  end

  assign wheel_head = read_level ? wheel1_read_data[19:0] : wheel0_read_data[19:0];

  assign busy = (state != STATE_IDLE) || (walking != 2'b00) || level0_pending || (flush_pending != 2'b00) || operation_valid || time_moved || (walk_time != push_time_q) || jump_pending || relink_resume;

  // Hold the checks until the first reset. Before it the synchronized reset
  // and every register are arbitrary. Only the checks read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Mark relink heads read since the last reload. Only the checks read this flag.
  logic plan_current = 1'b0;

  always_ff @(posedge clk) begin
    if (state == STATE_HEAD_WAIT) begin
      plan_current <= 1'b1;
    end else if (state == STATE_SWAP_SWITCH) begin
      plan_current <= 1'b0;
    end
  end

  // engine invariants
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !init_active) begin
      // the wheel never holds a stale copy of the push bucket
      if (state == STATE_HEAD_WRITE) begin
        assert (!(push_loaded_q && (plan_bucket == push_bucket_q)));
        assert (plan_current);
      end
      if (state == STATE_DETACH_READ) begin
        assert (!(push_loaded_q && (detach_bucket == push_bucket_q)));
      end
      if (state == STATE_SWAP_SWITCH) begin
        assert (swap_bucket != push_bucket_q || !push_loaded_q);
      end
      // wheel and push register change only between flow operations
      if (state != STATE_WALK && state != STATE_RELINK && state != STATE_FLUSH) begin
        assert (!operation_valid);
      end
      // a walked flow is always linked
      if (operation_valid && operation_kind != OP_FLUSH) begin
        assert (engine_read_word.linked);
      end
      // a flush visit goes to a bank with flows left, and two offered candidates lie in different banks
      if (operation_valid && operation_kind == OP_FLUSH) begin
        assert (flush_pending[operation_flow[0]]);
      end
      if (engine_either) begin
        assert (engine_flow[0] != engine_flow_other[0]);
      end
      if (operation_write && engine_word.linked) begin
        assert (engine_word.link[0] == operation_flow[0]);
      end
      // an insert push and an engine relink into the register never meet in one bank
      assert ((insert_push_bank & relink_push_bank) == 2'b00);
      // an applied time write leaves no walk behind
      if (state == STATE_IDLE && state_next == STATE_IDLE && jump && !jump_pending_next) begin
        assert (walk_time_next == time_now);
        assert (push_time_next == time_now);
      end
    end
  end

  // every list and push head stays in its own bank
  for (genvar b = 0; b < 2; b++) begin : g_bank_invariants
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && !init_active) begin
        if (walking[b]) begin
          assert (walk_flow[b][0] == b[0]);
        end
        if (push_head_q[b].valid) begin
          assert (push_head_q[b].flow[0] == b[0]);
        end
      end
    end
  end

endmodule
