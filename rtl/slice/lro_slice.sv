// Flow slice
module lro_slice
  import lro_pkg::*;
  import lro_slice_pkg::*;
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

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // initialization sweep
  logic       init_active;
  logic       init_done;
  logic [7:0] init_address;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == 8'd255) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign status_init_done = init_done;

  // slot phase
  logic write_cycle;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_cycle <= 1'b0;
    end else begin
      write_cycle <= !write_cycle;
    end
  end

  // time at the pin
  logic [TIME_BITS-1:0] time_current;
  logic                 time_change;
  logic                 time_jump;

  assign time_change = time_now != time_current;

  // A change without a tick is a write of the time register.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      time_current <= '0;
      time_jump <= 1'b0;
    end else begin
      time_current <= time_now;
      time_jump <= time_change && !time_tick;
    end
  end

  // insert pin stage
  logic                    insert_skid_ready;
  logic                    record_valid;
  logic                    record_ready;
  logic [INSERT_WIDTH-1:0] record;

  lro_skid #(
    .WIDTH (INSERT_WIDTH)
  ) u_insert_skid (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (insert_valid && init_done),
    .in_ready  (insert_skid_ready),
    .in_data   (insert_data),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record)
  );

  // Hold ready low through the sweep, since the skid is ready out of reset.
  assign insert_ready = insert_skid_ready && init_done;

  // refill pin stage
  logic        refill_skid_ready;
  logic        refill_out_valid;
  logic        refill_out_ready;
  logic [63:0] refill_out_data;

  lro_skid #(
    .WIDTH (64)
  ) u_refill_skid (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (refill_valid && init_done),
    .in_ready  (refill_skid_ready),
    .in_data   (refill_data),
    .out_valid (refill_out_valid),
    .out_ready (refill_out_ready),
    .out_data  (refill_out_data)
  );

  assign refill_ready = refill_skid_ready && init_done;

  // timer engine and insert pipeline
  logic          push_loaded;
  logic [14:0]   push_time;
  bucket_t       push_bucket;
  list_head_t [1:0] push_head;
  logic          push_detach;
  logic          swap_request;
  bucket_t       swap_bucket;
  logic [13:0]   swap_timeout;
  logic          flush_start;
  logic          engine_request;
  logic [8:0]    engine_flow;
  logic [8:0]    engine_flow_other;
  logic          engine_either;
  logic [8:0]    engine_flow_taken;
  logic          engine_launch;
  logic          engine_probe;
  logic          engine_active;
  logic          engine_active_probe;
  logic [8:0]    engine_active_flow;
  flow_word_t    engine_word;
  flow_word_t    engine_read_word;
  logic [5:0]    main_free;
  logic [4:0]    handle_free;
  logic [1:0]    pack_count;
  logic [8:0]    pack_flow_first;
  logic [8:0]    pack_flow_second;
  logic          insert_event;
  queue_entry_t  first_entry;
  logic          first_valid;
  queue_entry_t  second_entry;
  logic          second_valid;
  logic          pack_add;
  handle_entry_t pack_entry;
  logic          pack_flush;
  logic          insert_push;
  logic [8:0]    insert_flow;
  logic          close_valid;
  queue_entry_t  close_entry;
  logic          flow_busy;
  logic          timer_busy;

  lro_slice_flow u_flow (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .init_active        (init_active),
    .init_address       (init_address),
    .write_cycle        (write_cycle),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record             (record),
    .push_time          (push_time),
    .push_loaded        (push_loaded),
    .push_bucket        (push_bucket),
    .push_head          (push_head),
    .push_detach        (push_detach),
    .swap_request       (swap_request),
    .swap_bucket        (swap_bucket),
    .swap_timeout       (swap_timeout),
    .flush_start        (flush_start),
    .engine_request     (engine_request),
    .engine_flow        (engine_flow),
    .engine_flow_other  (engine_flow_other),
    .engine_either      (engine_either),
    .engine_flow_taken  (engine_flow_taken),
    .engine_launch      (engine_launch),
    .engine_probe       (engine_probe),
    .engine_active      (engine_active),
    .engine_active_probe (engine_active_probe),
    .engine_active_flow (engine_active_flow),
    .engine_word        (engine_word),
    .engine_read_word   (engine_read_word),
    .main_free          (main_free),
    .handle_free        (handle_free),
    .pack_count         (pack_count),
    .pack_flow_first    (pack_flow_first),
    .pack_flow_second   (pack_flow_second),
    .insert_event       (insert_event),
    .first_entry        (first_entry),
    .first_valid        (first_valid),
    .second_entry       (second_entry),
    .second_valid       (second_valid),
    .pack_add           (pack_add),
    .pack_entry         (pack_entry),
    .pack_flush         (pack_flush),
    .insert_push        (insert_push),
    .insert_flow        (insert_flow),
    .busy               (flow_busy)
  );

  lro_slice_timer u_timer (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .init_active          (init_active),
    .init_address         (init_address),
    .time_now             (time_current),
    .time_jump            (time_jump),
    .push_time            (push_time),
    .push_loaded          (push_loaded),
    .push_bucket          (push_bucket),
    .push_head            (push_head),
    .push_detach          (push_detach),
    .swap_request         (swap_request),
    .swap_request_bucket  (swap_bucket),
    .swap_request_timeout (swap_timeout),
    .flush_start          (flush_start),
    .insert_push          (insert_push),
    .insert_flow          (insert_flow),
    .engine_request       (engine_request),
    .engine_flow          (engine_flow),
    .engine_flow_other    (engine_flow_other),
    .engine_either        (engine_either),
    .engine_flow_taken    (engine_flow_taken),
    .engine_launch        (engine_launch),
    .engine_probe         (engine_probe),
    .engine_active        (engine_active),
    .engine_active_probe  (engine_active_probe),
    .engine_active_flow   (engine_active_flow),
    .engine_word          (engine_word),
    .engine_read_word     (engine_read_word),
    .main_free            (main_free),
    .handle_free          (handle_free),
    .close_valid          (close_valid),
    .close_entry          (close_entry),
    .busy                 (timer_busy)
  );

  // descriptor queue and free ring
  logic         pointer_valid;
  logic [63:0]  pointer;
  logic         pointer_take;
  logic         queue_valid;
  logic         queue_ready;
  logic [127:0] queue_data;
  logic         queue_busy;
  logic         ring_busy;

  lro_slice_queue u_queue (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .slice_id         (config_slice_id),
    .insert_event     (insert_event),
    .first_entry      (first_entry),
    .first_valid      (first_valid),
    .second_entry     (second_entry),
    .second_valid     (second_valid),
    .pack_add         (pack_add),
    .pack_entry       (pack_entry),
    .pack_flush       (pack_flush),
    .close_valid      (close_valid),
    .close_entry      (close_entry),
    .main_free        (main_free),
    .handle_free      (handle_free),
    .pack_count       (pack_count),
    .pack_flow_first  (pack_flow_first),
    .pack_flow_second (pack_flow_second),
    .pointer_valid    (pointer_valid),
    .pointer          (pointer),
    .pointer_take     (pointer_take),
    .out_valid        (queue_valid),
    .out_ready        (queue_ready),
    .out_data         (queue_data),
    .busy             (queue_busy)
  );

  lro_slice_ring u_ring (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .init_active   (init_active),
    .init_address  (init_address),
    .refill_valid  (refill_out_valid),
    .refill_ready  (refill_out_ready),
    .refill_data   (refill_out_data),
    .pointer_valid (pointer_valid),
    .pointer       (pointer),
    .pointer_take  (pointer_take),
    .busy          (ring_busy)
  );

  // descriptor pin stage
  lro_skid #(
    .WIDTH (RECORD_WIDTH)
  ) u_descriptor_skid (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .in_valid  (queue_valid),
    .in_ready  (queue_ready),
    .in_data   (queue_data),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_ready),
    .out_data  (descriptor_data)
  );

  // Busy is set on the edge that captures any input valid or a new time, and
  // each unit's busy covers every state that changes on the next edge, so the
  // clock gate never drops a pending edge. A partial handle pack is not work,
  // because it leaves only ahead of a descriptor, and every close wakes the slice.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      status_busy <= 1'b1;
    end else begin
      status_busy <= insert_valid || refill_valid || time_tick || time_change || time_jump || init_active || record_valid || refill_out_valid || descriptor_valid || flow_busy || timer_busy || queue_busy || ring_busy;
    end
  end

  // Hold the checks until the first reset. Before it the synchronized reset
  // and every register are arbitrary. Only the checks read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that idle means idle: with busy low, an edge comes only with an input
  // event, and only the captured input may raise work.
  logic time_tick_seen;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      time_tick_seen <= 1'b0;
    end else begin
      time_tick_seen <= time_tick;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && rst_core_n && !init_active && !status_busy && !record_valid && !refill_out_valid && !time_jump && !time_tick_seen) begin
      assert (!flow_busy && !timer_busy && !queue_busy && !ring_busy && !descriptor_valid);
    end
  end

endmodule
