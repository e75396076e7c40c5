// Insert pipeline and flow banks
module lro_slice_flow
  import lro_pkg::*;
  import lro_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    init_active,
  input  logic [7:0]              init_address,
  input  logic                    write_cycle,

  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [INSERT_WIDTH-1:0] record,

  input  logic [14:0]             push_time,
  input  logic                    push_loaded,
  input  bucket_t                 push_bucket,
  input  list_head_t [1:0]        push_head,
  input  logic                    push_detach,
  output logic                    swap_request,
  output bucket_t                 swap_bucket,
  output logic [13:0]             swap_timeout,
  output logic                    flush_start,

  input  logic                    engine_request,
  input  logic [8:0]              engine_flow,
  input  logic [8:0]              engine_flow_other,
  input  logic                    engine_either,
  output logic [8:0]              engine_flow_taken,
  output logic                    engine_launch,
  output logic                    engine_probe,
  input  logic                    engine_active,
  input  logic                    engine_active_probe,
  input  logic [8:0]              engine_active_flow,
  input  flow_word_t              engine_word,
  output flow_word_t              engine_read_word,

  input  logic [5:0]              main_free,
  input  logic [4:0]              handle_free,
  input  logic [1:0]              pack_count,
  input  logic [8:0]              pack_flow_first,
  input  logic [8:0]              pack_flow_second,
  output logic                    insert_event,
  output queue_entry_t            first_entry,
  output logic                    first_valid,
  output queue_entry_t            second_entry,
  output logic                    second_valid,
  output logic                    pack_add,
  output handle_entry_t           pack_entry,
  output logic                    pack_flush,
  output logic                    insert_push,
  output logic [8:0]              insert_flow,
  output logic                    busy
);

  // record fields
  logic [8:0]  record_flow;
  logic [31:0] record_digest;
  logic [15:0] record_length;
  logic [15:0] record_limit;
  logic [23:0] record_handle;
  logic [15:0] record_rtp_sequence;
  logic        record_rtp_valid;
  logic        record_bypass;
  logic [13:0] record_timeout;
  logic        record_flush;

  assign record_flow = record[INSERT_FLOW_LSB +: 9];
  assign record_digest = record[INSERT_DIGEST_LSB +: 32];
  assign record_length = record[INSERT_LENGTH_LSB +: 16];
  assign record_limit = record[INSERT_LIMIT_LSB +: 16];
  assign record_handle = record[INSERT_HANDLE_LSB +: 24];
  assign record_rtp_sequence = record[INSERT_RTP_SEQ_LSB +: 16];
  assign record_rtp_valid = record[INSERT_RTP_VALID];
  assign record_bypass = record[INSERT_BYPASS];
  assign record_timeout = record[INSERT_TIMEOUT_LSB +: 14];
  assign record_flush = record[INSERT_FLUSH];

  // input stage precompute
  logic [16:0] headroom;
  logic        oversize;
  logic [14:0] deadline;
  bucket_t     bucket;
  logic        bucket_ready;
  logic        normal;
  logic        use_last;
  logic        room_normal;
  logic        room_bypass;
  logic        launch_normal;
  logic        launch_bypass;
  logic        take_flush;

  assign headroom = {1'b0, record_limit} - {1'b0, record_length};
  assign oversize = headroom[16] || (headroom == 17'd0);
  assign deadline = push_time + {1'b0, record_timeout};
  assign bucket.level = record_timeout[13:8] != 6'd0;
  assign bucket.index = bucket.level ? {2'b00, deadline[13:8]} : deadline[7:0];
  assign bucket_ready = oversize || (push_loaded && (push_bucket == bucket));

  // last-flow register
  logic             last_valid;
  logic [8:0]       last_flow;
  flow_word_t       last_word;

  assign use_last = last_valid && (last_flow == record_flow);

  // bank requests for the coming read edge
  logic [1:0] insert_slot;
  logic [1:0] insert_read;
  logic [1:0] engine_read;
  logic [1:0] engine_probe_read;
  logic       fairness_block;
  logic [3:0] engine_wait;
  logic [8:0] engine_pick;

  assign normal = record_valid && !record_flush && !record_bypass;
  // An engine request that can use either bank never waits for an insert.
  assign fairness_block = engine_request && !engine_either && (engine_wait >= 4'd8) && (engine_flow[0] == record_flow[0]);
  assign engine_pick = (engine_either && normal && (record_flow[0] == engine_flow[0])) ? engine_flow_other : engine_flow;
  assign engine_flow_taken = engine_pick;

  // With both candidates offered they lie in different banks, so each bank's
  // address needs no insert decode.
  logic [7:0] engine_address [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      engine_address[b] = (engine_either && (engine_flow[0] != b[0])) ? engine_flow_other[8:1] : engine_flow[8:1];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      insert_slot[b] = normal && !fairness_block && (record_flow[0] == b[0]);
      insert_read[b] = insert_slot[b] && !use_last;
      engine_read[b] = engine_request && (engine_pick[0] == b[0]) && !insert_slot[b];
      engine_probe_read[b] = engine_request && (engine_pick[0] == b[0]) && insert_slot[b] && !insert_read[b];
    end
  end

  // launch
  assign room_normal = (main_free >= (oversize ? 6'd2 : 6'd1)) && (handle_free != 5'd0);
  assign room_bypass = main_free != 6'd0;
  assign launch_normal = !write_cycle && normal && !fairness_block && room_normal && bucket_ready;
  assign launch_bypass = !write_cycle && record_valid && !record_flush && record_bypass && room_bypass;
  // A flush marker needs no bank, so it is taken in either cycle of a slot and costs no insert slot.
  assign take_flush = record_valid && record_flush;
  assign record_ready = launch_normal || launch_bypass || take_flush;
  assign flush_start = take_flush;
  // An insert served from the last-flow register leaves its read edge free,
  // so the engine may read there, but it must not write in that slot.
  assign engine_launch = !write_cycle && !init_active && (engine_read != 2'b00 || engine_probe_read != 2'b00);
  assign engine_probe = engine_probe_read != 2'b00;

  // A new timeout points the insert at another bucket, so it waits for the engine to load it.
  assign swap_request = normal && !bucket_ready;
  assign swap_bucket = bucket;
  assign swap_timeout = record_timeout;

  // engine wait count for the fairness rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_wait <= 4'd0;
    end else if (engine_launch && !engine_probe) begin
      engine_wait <= 4'd0;
    end else if (!write_cycle && engine_request && (engine_wait != 4'd15)) begin
      engine_wait <= engine_wait + 4'd1;
    end
  end

  // read stage registers
  logic        stage_valid;
  logic        stage_bypass;
  logic [8:0]  stage_flow;
  logic [31:0] stage_digest;
  logic [15:0] stage_length;
  logic [16:0] stage_headroom;
  logic        stage_oversize;
  logic [23:0] stage_handle;
  logic [15:0] stage_rtp_sequence;
  logic [15:0] stage_rtp_next;
  logic        stage_rtp_valid;
  logic [14:0] stage_deadline;
  logic        stage_use_last;
  logic [2:0]  stage_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= launch_normal || launch_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_normal || launch_bypass) begin
      stage_bypass <= record_bypass;
      stage_flow <= record_flow;
      stage_digest <= record_digest;
      stage_length <= record_length;
      stage_headroom <= headroom;
      stage_oversize <= oversize;
      stage_handle <= record_handle;
      stage_rtp_sequence <= record_rtp_sequence;
      stage_rtp_next <= record_rtp_sequence + 16'd1;
      stage_rtp_valid <= record_rtp_valid;
      stage_deadline <= deadline;
      stage_use_last <= use_last;
      stage_select[0] <= !use_last && !record_flow[0];
      stage_select[1] <= !use_last && record_flow[0];
      stage_select[2] <= use_last;
    end
  end

  // banks
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_write_data [2];
  logic [127:0] bank_read_data [2];
  logic [1:0]   insert_write;
  logic [1:0]   engine_write;
  flow_word_t   insert_word;
  flow_word_t   stage_word;
  flow_word_t   bank_word [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      insert_write[b] = stage_valid && !stage_bypass && (stage_flow[0] == b[0]);
      engine_write[b] = engine_active && !engine_active_probe && (engine_active_flow[0] == b[0]);
    end
  end

  // Bank controls come from registers and the arbitration above only,
  // never from the update logic, to keep the macro setup path short.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_word[b] = bank_read_data[b][FLOW_WORD_BITS-1:0];
      if (init_active) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = init_address;
        bank_write_data[b] = '0;
      end else if (write_cycle) begin
        bank_enable[b] = insert_write[b] || engine_write[b];
        bank_write[b] = 1'b1;
        bank_address[b] = insert_write[b] ? stage_flow[8:1] : engine_active_flow[8:1];
        bank_write_data[b] = {5'd0, insert_write[b] ? insert_word : engine_word};
      end else begin
        bank_enable[b] = insert_read[b] || engine_read[b] || engine_probe_read[b];
        bank_write[b] = 1'b0;
        bank_address[b] = insert_read[b] ? record_flow[8:1] : engine_address[b];
        bank_write_data[b] = '0;
      end
    end
  end

  lro_ram_256x128 u_bank_even (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  lro_ram_256x128 u_bank_odd (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  // Judge the three candidate words side by side and select the results,
  // so that the wide word select stays out of the compare path.
  logic [2:0] rule_collision;
  logic [2:0] rule_gap;
  logic [2:0] rule_close_old;
  logic [2:0] rule_add;
  logic [2:0] rule_close_add;
  flow_word_t even_word;
  flow_word_t odd_word;

  assign even_word = bank_word[0];
  assign odd_word = bank_word[1];

  lro_slice_rules u_rules_even (
    .open               (even_word.open),
    .stored_digest      (even_word.digest),
    .bytes              (even_word.bytes),
    .segments           (even_word.segments),
    .rtp_expected       (even_word.rtp_expected),
    .rtp_expected_valid (even_word.rtp_valid),
    .digest             (stage_digest),
    .headroom           (stage_headroom),
    .rtp_sequence       (stage_rtp_sequence),
    .rtp_valid          (stage_rtp_valid),
    .collision          (rule_collision[0]),
    .gap                (rule_gap[0]),
    .close_old          (rule_close_old[0]),
    .add                (rule_add[0]),
    .close_add          (rule_close_add[0])
  );

  lro_slice_rules u_rules_odd (
    .open               (odd_word.open),
    .stored_digest      (odd_word.digest),
    .bytes              (odd_word.bytes),
    .segments           (odd_word.segments),
    .rtp_expected       (odd_word.rtp_expected),
    .rtp_expected_valid (odd_word.rtp_valid),
    .digest             (stage_digest),
    .headroom           (stage_headroom),
    .rtp_sequence       (stage_rtp_sequence),
    .rtp_valid          (stage_rtp_valid),
    .collision          (rule_collision[1]),
    .gap                (rule_gap[1]),
    .close_old          (rule_close_old[1]),
    .add                (rule_add[1]),
    .close_add          (rule_close_add[1])
  );

  lro_slice_rules u_rules_last (
    .open               (last_word.open),
    .stored_digest      (last_word.digest),
    .bytes              (last_word.bytes),
    .segments           (last_word.segments),
    .rtp_expected       (last_word.rtp_expected),
    .rtp_expected_valid (last_word.rtp_valid),
    .digest             (stage_digest),
    .headroom           (stage_headroom),
    .rtp_sequence       (stage_rtp_sequence),
    .rtp_valid          (stage_rtp_valid),
    .collision          (rule_collision[2]),
    .gap                (rule_gap[2]),
    .close_old          (rule_close_old[2]),
    .add                (rule_add[2]),
    .close_add          (rule_close_add[2])
  );

  // select the stored word
  always_comb begin
    case (stage_select)
      3'b001: stage_word = even_word;
      3'b010: stage_word = odd_word;
      default: stage_word = last_word;
    endcase
  end

  assign engine_read_word = bank_word[engine_active_flow[0]];

  // pack lookup
  logic       in_pack;
  logic       pack_two;
  logic [8:0] push_link;
  logic       update_push;

  assign in_pack = ((pack_count != 2'd0) && (pack_flow_first == stage_flow)) || ((pack_count == 2'd2) && (pack_flow_second == stage_flow));
  assign pack_two = pack_count == 2'd2;
  assign push_link = (push_head[stage_flow[0]].valid && !push_detach) ? push_head[stage_flow[0]].flow : stage_flow;

  lro_slice_update u_update (
    .word         (stage_word),
    .flow         (stage_flow),
    .bypass       (stage_bypass),
    .digest       (stage_digest),
    .length       (stage_length),
    .oversize     (stage_oversize),
    .handle       (stage_handle),
    .rtp_next     (stage_rtp_next),
    .rtp_valid    (stage_rtp_valid),
    .deadline     (stage_deadline),
    .push_link    (push_link),
    .in_pack      (in_pack),
    .pack_two     (pack_two),
    .collision    ((rule_collision & stage_select) != 3'b000),
    .gap          ((rule_gap & stage_select) != 3'b000),
    .close_old    ((rule_close_old & stage_select) != 3'b000),
    .add          ((rule_add & stage_select) != 3'b000),
    .close_add    ((rule_close_add & stage_select) != 3'b000),
    .next_word    (insert_word),
    .push         (update_push),
    .first_entry  (first_entry),
    .first_valid  (first_valid),
    .second_entry (second_entry),
    .second_valid (second_valid),
    .pack_add     (pack_add),
    .pack_flush   (pack_flush)
  );

  assign insert_event = stage_valid;
  assign pack_entry.flow = stage_flow;
  assign pack_entry.handle = stage_handle;
  assign insert_push = stage_valid && update_push;
  assign insert_flow = stage_flow;

  // keep the last written word
  always_ff @(posedge clk) begin
    if (!rst_n || init_active) begin
      last_valid <= 1'b0;
    end else if (insert_write != 2'b00 || engine_write != 2'b00) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_write != 2'b00) begin
      last_flow <= stage_flow;
      last_word <= insert_word;
    end else if (engine_write != 2'b00) begin
      last_flow <= engine_active_flow;
      last_word <= engine_word;
    end
  end

  assign busy = stage_valid;

  // Hold the checks until the first reset. Before it the synchronized reset
  // and every register are arbitrary. Only the checks read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // slot checks
  logic [1:0] read_valid;
  logic [7:0] read_address [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_valid[b] <= bank_enable[b] && !bank_write[b];
      read_address[b] <= bank_address[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !init_active) begin
      for (int b = 0; b < 2; b++) begin
        // one owner per bank and slot
        assert (!(insert_write[b] && engine_write[b]));
        assert (!(insert_read[b] && (engine_read[b] || engine_probe_read[b])));
        // every write follows a read of the same word in its slot
        if (bank_enable[b] && bank_write[b]) begin
          assert (write_cycle);
          assert ((read_valid[b] && (read_address[b] == bank_address[b])) || (insert_write[b] && stage_use_last));
        end
      end
      // an open flow is always linked, and only to a flow of its own bank
      if (insert_write != 2'b00) begin
        assert (!insert_word.open || insert_word.linked);
        assert (!insert_word.linked || (insert_word.link[0] == stage_flow[0]));
      end
    end
  end

endmodule
