// Lovebird-LRO testbench
`timescale 1ns / 1ps

module lro_tb;
  import lro_pkg::*;
  import lro_model_pkg::*;
  import lro_packet_pkg::*;

  typedef struct {
    beat_t       beat;
    logic [23:0] handle;
    logic        probe;
    logic        idle;
  } item_t;

  // read run options
  string  test_name;
  real    period_ns;
  int     ref_ps;
  int     seed;

  // drive clocks and resets
  logic clk_core = 1'b0;
  logic clk_ref = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ref_n = 1'b0;
  logic test_mode = 1'b0;

  // connect the top
  logic [3:0]   scan_out;
  logic [511:0] ingress_tdata = '0;
  logic [63:0]  ingress_tkeep = '0;
  logic [23:0]  ingress_tuser = '0;
  logic         ingress_tvalid = 1'b0;
  logic         ingress_tready;
  logic [127:0] descriptor_data;
  logic         descriptor_valid;
  logic         descriptor_ready = 1'b0;
  logic [63:0]  refill_data = '0;
  logic         refill_valid = 1'b0;
  logic         refill_ready;

  lro_top dut (
    .clk_core        (clk_core),
    .clk_ref         (clk_ref),
    .rst_core_n      (rst_core_n),
    .rst_ref_n       (rst_ref_n),
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .ingress_tdata   (ingress_tdata),
    .ingress_tkeep   (ingress_tkeep),
    .ingress_tuser   (ingress_tuser),
    .ingress_tvalid  (ingress_tvalid),
    .ingress_tready  (ingress_tready),
    .descriptor_data (descriptor_data),
    .descriptor_valid(descriptor_valid),
    .descriptor_ready(descriptor_ready),
    .refill_data     (refill_data),
    .refill_valid    (refill_valid),
    .refill_ready    (refill_ready)
  );

  lro_model  model;
  flow_table table4;
  flow_table table6;

  // track bench progress
  longint cycle = 0;
  longint progress = 0;
  longint max_cycles = 400000;
  item_t  ingress_queue[$];
  int     ingress_rate = 1000;
  int     ingress_credit = 0;
  int     next_handle = 24'h1000;
  int     next_tag = 1;
  longint accepted_total = 0;
  longint accepted_slice[SLICES];
  longint records_total = 0;
  longint timer_records = 0;
  longint first_timer_cycle = -1;
  longint last_timer_cycle = -1;
  longint last_record_cycle = 0;
  longint last_accept_cycle = 0;
  logic   gap_watch = 1'b0;
  longint accept_gap_worst = 0;
  longint latency_worst = -1;
  longint last_latency = -1;
  int     latency_count = 0;
  longint bypass_first_cycle = -1;
  longint bypass_last_cycle = -1;

  // hold the refill pool
  logic [63:0] pool[$];
  longint      given_pointers[logic [63:0]];
  longint      refill_serial = 0;
  longint      last_refill_serial[SLICES];
  logic        refill_hold = 1'b0;

  // delay returned pointers by a host round trip
  int          round_trip_low = 0;
  int          round_trip_high = 0;
  logic [63:0] returning[$];
  longint      returning_due[$];

  // watch the close time of chosen descriptors, keyed by handle
  typedef struct {
    int     slice;
    int     flow;
    int     timeout;
    logic   exact;
    logic   report;
    longint open_low;
    longint open_high;
  } watch_t;

  watch_t watched[int];
  int     watched_closes = 0;
  longint watched_lag_worst = 0;

  // trace the beats given while slice 0 alone can take one
  longint      trace_first = -1;
  longint      trace_end = -1;
  longint      trace_next = 0;
  int          trace_slice = 0;

  // steer the descriptor sink
  int           ready_percent = 100;
  logic         ready_force_low = 1'b0;
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         order_enable = 1'b0;
  int           order_slices[$];

  // follow each slice's partial handle records
  logic         partial_waiting[SLICES] = '{default: 1'b0};
  logic [127:0] partial_record[SLICES];
  longint       handle_records = 0;
  longint       partial_records = 0;

  // track resets
  localparam int READY_EDGE = 260;
  int     ready_edge = READY_EDGE;
  logic   core_in_reset = 1'b1;
  logic   core_in_reset_edge = 1'b0;
  logic   waiting_ready = 1'b1;
  longint release_cycle = 0;
  longint first_ready_cycle = -1;
  longint first_refill_cycle = -1;
  logic   audit_enable = 1'b0;

  // watch both ports across a core reset taken at a set phase
  real    watch_phase = 0.0;
  logic   watch_ingress = 1'b0;
  logic   watch_refill = 1'b0;
  longint watch_edges = 0;
  longint watch_released_edges = 0;

  // replay the time base
  longint ref_ticks = 0;
  longint ticks_since_ref_reset = 0;
  int     divider = 0;
  logic   ref_soon = 1'b0;
  logic [1:0] ref_release = 2'b00;
  longint ticks_history[64];
  longint time_offset_low = 0;
  longint time_offset_high = 0;
  longint last_tick_cycle = 0;
  longint seen_ticks = 0;
  logic   time_fix_pending = 1'b0;
  longint time_fix_cycle = 0;
  longint time_fix_value = 0;

  // Generate clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("ref_ps=%d", ref_ps)) ref_ps = 6400;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    foreach (ticks_history[i]) ticks_history[i] = 0;
    foreach (accepted_slice[i]) accepted_slice[i] = 0;
    foreach (last_refill_serial[i]) last_refill_serial[i] = -1;
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(ref_ps / 2000.0) clk_ref = ~clk_ref;
    join_none
  end

  // Replay the reference divider
  always @(posedge clk_ref or negedge rst_ref_n) begin
    if (!rst_ref_n) begin
      ref_release = 2'b00;
      divider = 0;
      ref_soon = 1'b0;
    end else begin
      if (ref_release[1]) begin
        if (divider + 4 >= 625) begin
          divider = divider + 4 - 625;
          ref_ticks++;
          ticks_since_ref_reset++;
        end else begin
          divider = divider + 4;
        end
      end
      ref_release = {ref_release[0], 1'b1};
      ref_soon = ref_release[1] && (divider + 8 >= 625);
    end
  end

  // A reset that clears a toggle of 1 gives one more tick.
  always @(negedge rst_ref_n) begin
    if (ticks_since_ref_reset[0]) begin
      ref_ticks++;
      $display("[%0t] reference reset clears an odd toggle, one extra tick expected", $time);
    end
    ticks_since_ref_reset = 0;
  end

  function automatic longint time_low();
    return time_offset_low + ticks_history[(cycle-24)&63];
  endfunction

  function automatic longint time_high();
    return time_offset_high + ref_ticks + (ref_soon ? 1 : 0);
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // Drive and check every cycle
  always @(posedge clk_core) begin
    item_t  item;
    parsed_t header;
    logic [127:0] record;
    longint latency;
    cycle++;
    ticks_history[cycle&63] = ref_ticks;
    if (ref_ticks != seen_ticks) begin
      seen_ticks = ref_ticks;
      last_tick_cycle = cycle;
    end
    if (time_fix_pending && cycle >= time_fix_cycle) begin
      time_fix_pending = 1'b0;
      time_offset_low = time_fix_value - ref_ticks - (ref_soon ? 1 : 0);
    end
    if (rst_core_n && descriptor_ready) progress++;
    if (!core_in_reset) model.note_time(time_low(), progress);

    // check reset and initialization
    if (!rst_core_n && !core_in_reset_edge) begin
      core_in_reset_edge = 1'b1;
    end else if (!rst_core_n) begin
      if (cycle > 4 && (ingress_tready || refill_ready || descriptor_valid)) begin
        fail($sformatf("ready or valid high in reset: tready %0d refill_ready %0d descriptor_valid %0d",
                       ingress_tready, refill_ready, descriptor_valid));
      end
    end else if (waiting_ready) begin
      if ((ingress_tready || refill_ready) && cycle - release_cycle < 256) begin
        fail($sformatf("ready %0d cycles after reset release, before the initialization sweep",
                       cycle - release_cycle));
      end
      if (descriptor_valid) fail("descriptor_valid before initialization finished");
      if (ingress_tready && first_ready_cycle < 0) first_ready_cycle = cycle;
      if (refill_ready && first_refill_cycle < 0) first_refill_cycle = cycle;
      if (first_ready_cycle >= 0 && first_refill_cycle >= 0) begin
        waiting_ready = 1'b0;
        $display("[%0t] ready at edge %0d after reset release", $time, first_ready_cycle - release_cycle - 1);
        check_ready_edge("ingress_tready", first_ready_cycle);
        check_ready_edge("refill_ready", first_refill_cycle);
      end
      if (cycle - release_cycle > 2000) begin
        fail("ingress_tready or refill_ready not high 2000 cycles after reset release");
        waiting_ready = 1'b0;
      end
    end

    // accept ingress headers
    if (ingress_tvalid && ingress_tready && rst_core_n) begin
      item = ingress_queue.pop_front();
      header = model.accept(item.beat.data, item.beat.keep, item.handle, cycle, progress, time_low(), time_high(),
                            item.probe);
      // take the open time of a watched header at its acceptance
      if (watched.exists(int'(item.handle))) begin
        watched[int'(item.handle)].timeout = model.timeout;
        watched[int'(item.handle)].open_low = time_low();
        watched[int'(item.handle)].open_high = time_high();
      end
      accepted_total++;
      if (gap_watch && cycle - last_accept_cycle > accept_gap_worst) accept_gap_worst = cycle - last_accept_cycle;
      last_accept_cycle = cycle;
      if (header.kind != KIND_CONFIG && (header.kind == KIND_DATA || header.steer_known)) begin
        accepted_slice[header.slice]++;
      end
      if (model.time_written) begin
        time_offset_high = model.time_value - ticks_history[(cycle-24)&63];
        time_offset_low = model.time_value - ref_ticks - 8;
        time_fix_pending = 1'b1;
        time_fix_cycle = cycle + 40;
        time_fix_value = model.time_value;
        model.progress_at_time.delete();
      end
    end
    if (!(ingress_tvalid && !ingress_tready)) begin
      ingress_tvalid <= 1'b0;
      if (ingress_credit < 2000) ingress_credit += ingress_rate;
      if (ingress_queue.size() > 0 && ingress_queue[0].idle) begin
        void'(ingress_queue.pop_front());
      end else if (ingress_queue.size() > 0 && ingress_credit >= 1000) begin
        ingress_credit -= 1000;
        ingress_tvalid <= 1'b1;
        ingress_tdata <= ingress_queue[0].beat.data;
        ingress_tkeep <= ingress_queue[0].beat.keep;
        ingress_tuser <= ingress_queue[0].handle;
      end
    end

    // give refill beats
    if (refill_valid && refill_ready && rst_core_n) begin
      given_pointers[refill_data] = refill_serial;
      refill_serial++;
      void'(pool.pop_front());
    end
    // give back pointers whose host round trip has ended
    for (int i = returning.size() - 1; i >= 0; i--) begin
      if (returning_due[i] <= cycle) begin
        pool.push_back(returning[i]);
        returning.delete(i);
        returning_due.delete(i);
      end
    end
    if (!(refill_valid && !refill_ready)) begin
      refill_valid <= 1'b0;
      if (pool.size() > 0 && !refill_hold) begin
        refill_valid <= 1'b1;
        refill_data <= pool[0];
      end
    end

    // hold a stalled record
    if (held_valid && rst_core_n && !core_in_reset_edge && (!descriptor_valid || descriptor_data != held_data)) begin
      fail($sformatf("descriptor record changed while stalled: %h became %h (valid %0d)", held_data,
                     descriptor_data, descriptor_valid));
    end
    held_valid = descriptor_valid && !descriptor_ready && rst_core_n;
    held_data = descriptor_data;

    // check descriptor records
    if (descriptor_valid && descriptor_ready && rst_core_n) begin
      record = descriptor_data;
      records_total++;
      last_record_cycle = cycle;
      if (order_enable && !record[RECORD_TYPE]) order_slices.push_back(int'(record[RECORD_SLICE_LSB+:3]));
      if (!record[RECORD_TYPE] && record[RECORD_REASON_LSB+:3] inside {[1:6]}) begin
        check_pointer(record);
      end
      if (!record[RECORD_TYPE]) check_pack_order(record);
      model.check_record(record, cycle, progress, time_high());
      if (!record[RECORD_TYPE] && record[RECORD_REASON_LSB+:3] != REASON_HANDLES &&
          watched.exists(int'(record[RECORD_HANDLE_LSB+:24]))) begin
        check_watched(record);
      end
      if (model.time_read && ref_ps > 1000 && cycle - last_tick_cycle > 100 && divider + 100 < 625) begin
        settle_time(model.time_read_value);
      end
      if (!record[RECORD_TYPE] && record[RECORD_REASON_LSB+:3] == REASON_TIMER) begin
        timer_records++;
        if (first_timer_cycle < 0) first_timer_cycle = cycle;
        last_timer_cycle = cycle;
      end
      if (!record[RECORD_TYPE] && record[RECORD_REASON_LSB+:3] == REASON_BYPASS) begin
        if (bypass_first_cycle < 0) bypass_first_cycle = cycle;
        bypass_last_cycle = cycle;
      end
      if (model.last_probe) begin
        latency = cycle - model.last_cause_cycle;
        last_latency = latency;
        latency_count++;
        if (latency > latency_worst) latency_worst = latency;
        $display("[%0t] close latency %0d cycles (reason %0d, slice %0d)", $time, latency, model.last_reason,
                 record[RECORD_SLICE_LSB+:3]);
        if (latency > 14) begin
          fail($sformatf("close latency %0d cycles, more than 14", latency));
        end
      end
    end
    if (ready_force_low) begin
      descriptor_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      descriptor_ready <= 1'b1;
    end else begin
      descriptor_ready <= ($urandom_range(99) < ready_percent);
    end

    // audit and watch for stalls
    if (audit_enable && rst_core_n && (cycle & 4095) == 0) begin
      model.audit(progress, time_low(), 1'b0);
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_now();
    end
    if (rst_core_n && !waiting_ready && cycle - last_accept_cycle > 60000 && cycle - last_record_cycle > 60000 &&
        (ingress_queue.size() > 0 || !model.drained())) begin
      fail($sformatf("no transfer for 60000 cycles: %0d headers waiting, %0d flows open",
                     ingress_queue.size(), model.open_flows()));
      finish_now();
    end
    if (model.errors >= model.error_limit) finish_now();
  end

  // Check that no transfer completes from a core reset assertion until the ready outputs rise
  always @(posedge clk_core) begin
    if (watch_ingress || watch_refill) begin
      watch_edges++;
      if (rst_core_n) watch_released_edges++;
      if (watch_edges == 1 && (ingress_tready || refill_ready)) begin
        fail($sformatf("reset at phase %0.2f: ready at the first edge after the assertion, tready %0d refill_ready %0d",
                       watch_phase, ingress_tready, refill_ready));
      end
      if (watch_ingress) watch_ingress = watch_port("header", ingress_tvalid, ingress_tready);
      if (watch_refill) watch_refill = watch_port("refill beat", refill_valid, refill_ready);
    end
  end

  // Judge one port at an edge of the reset window, and return whether the window stays open
  function automatic logic watch_port(string what, logic valid, logic ready);
    if (!valid) begin
      fail($sformatf("reset at phase %0.2f: %s valid fell at edge %0d after the assertion, so nothing was offered",
                     watch_phase, what, watch_edges));
      return 1'b0;
    end
    if (!ready) return 1'b1;
    if (!rst_core_n || watch_released_edges <= ready_edge) begin
      fail($sformatf("reset at phase %0.2f: %s accepted at edge %0d after the assertion, edge %0d after the release",
                     watch_phase, what, watch_edges, watch_released_edges));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check the edge at which a ready output rose
  function automatic void check_ready_edge(string what, longint seen);
    if (seen - release_cycle - 1 != ready_edge) begin
      fail($sformatf("%s rose at edge %0d after reset release, expected %0d", what, seen - release_cycle - 1,
                     ready_edge));
    end
  endfunction

  // Narrow the time bounds to a read taken far from any tick
  function automatic void settle_time(logic [14:0] value);
    if (time_high() != time_low()) begin
      if (value == 15'(time_low())) time_offset_high = time_offset_low;
      if (value == 15'(time_high())) time_offset_low = time_offset_high;
    end
  endfunction

  // Check pointer use, once each and in ring order per slice
  function automatic void check_pointer(logic [127:0] record);
    logic [63:0] pointer;
    int slice;
    pointer = record[RECORD_POINTER_LSB+:64];
    slice = int'(record[RECORD_SLICE_LSB+:3]);
    if (!given_pointers.exists(pointer)) begin
      fail($sformatf("descriptor pointer %h was not given by refill or was used before", pointer));
      return;
    end
    if (given_pointers[pointer] <= last_refill_serial[slice]) begin
      fail($sformatf("slice %0d pointer %h out of ring order", slice, pointer));
    end
    if (slice == trace_slice && trace_first >= 0 && given_pointers[pointer] >= trace_first &&
        (trace_end < 0 || given_pointers[pointer] < trace_end)) begin
      if (given_pointers[pointer] != trace_next) begin
        fail($sformatf("slice %0d used the pointer of refill beat %0d, expected beat %0d", slice,
                       given_pointers[pointer], trace_next));
      end
      trace_next = given_pointers[pointer] + 1;
    end
    last_refill_serial[slice] = given_pointers[pointer];
    given_pointers.delete(pointer);
    if (round_trip_high == 0) begin
      pool.push_back(pointer);
    end else begin
      returning.push_back(pointer);
      returning_due.push_back(cycle + $urandom_range(round_trip_high - 1, round_trip_low - 1));
    end
  endfunction

  // Check that a watched descriptor closed by timer in the walk of the tick to its deadline. A close
  // transferred in microsecond X comes from the walk of X or an earlier one, so the time at the transfer
  // bounds the walk from above. An open near a tick may take the earlier time, as the push time allows.
  function automatic void check_watched(logic [127:0] record);
    int     handle = int'(record[RECORD_HANDLE_LSB+:24]);
    watch_t entry = watched[handle];
    int     reason = int'(record[RECORD_REASON_LSB+:3]);
    longint closed = time_high();
    string  where;
    where = $sformatf("slice %0d flow %0d, opened at time %0d with timeout %0d", entry.slice, entry.flow,
                      entry.open_low, entry.timeout);
    watched.delete(handle);
    watched_closes++;
    if (int'(record[RECORD_SLICE_LSB+:3]) != entry.slice || int'(record[RECORD_FLOW_LSB+:9]) != entry.flow) begin
      fail($sformatf("%s: its descriptor left as slice %0d flow %0d", where, record[RECORD_SLICE_LSB+:3],
                     record[RECORD_FLOW_LSB+:9]));
    end else if (reason != REASON_TIMER) begin
      fail($sformatf("%s: closed with reason %0d, expected a timer close", where, reason));
    end else if (closed < entry.open_low + entry.timeout) begin
      fail($sformatf("%s: timer close at time %0d, before the walk of %0d", where, closed,
                     entry.open_low + entry.timeout));
    end else if (entry.exact && closed > entry.open_high + entry.timeout) begin
      fail($sformatf("%s: timer close at time %0d, after the walk of %0d", where, closed,
                     entry.open_high + entry.timeout));
    end else if (entry.report) begin
      note($sformatf("%s: timer close at time %0d", where, closed));
    end
    if (closed - entry.open_high - entry.timeout > watched_lag_worst) begin
      watched_lag_worst = closed - entry.open_high - entry.timeout;
    end
  endfunction

  // List the flows of a handle record's entries
  function automatic string pack_flows(logic [127:0] record);
    string text;
    if (record[HANDLES_COUNT_LSB+:2] == 2'd0) return "none";
    text = $sformatf("%0d", record[HANDLES_ENTRY0_LSB+24+:9]);
    for (int e = 1; e < int'(record[HANDLES_COUNT_LSB+:2]); e++) begin
      text = $sformatf("%s %0d", text, record[HANDLES_ENTRY0_LSB-e*HANDLES_ENTRY_BITS+24+:9]);
    end
    return text;
  endfunction

  // Check that a handle record of fewer than three entries comes directly before a descriptor of one of its
  // flows in the slice's own order. Only such a close sends a partial pack, and a bypass never does.
  function automatic void check_pack_order(logic [127:0] record);
    int    slice = int'(record[RECORD_SLICE_LSB+:3]);
    int    reason = int'(record[RECORD_REASON_LSB+:3]);
    int    flow = int'(record[RECORD_FLOW_LSB+:9]);
    logic  match = 1'b0;
    string follower;
    if (partial_waiting[slice]) begin
      partial_waiting[slice] = 1'b0;
      if (reason inside {[REASON_SIZE:REASON_FLUSH]}) begin
        for (int e = 0; e < int'(partial_record[slice][HANDLES_COUNT_LSB+:2]); e++) begin
          if (int'(partial_record[slice][HANDLES_ENTRY0_LSB-e*HANDLES_ENTRY_BITS+24+:9]) == flow) match = 1'b1;
        end
      end
      if (!match) begin
        if (reason == REASON_HANDLES) begin
          follower = $sformatf("a handle record of %0d entries (flows %s)", record[HANDLES_COUNT_LSB+:2],
                               pack_flows(record));
        end else if (reason == REASON_BYPASS) begin
          follower = $sformatf("a bypass descriptor of flow %0d", flow);
        end else begin
          follower = $sformatf("a descriptor of flow %0d with reason %0d", flow, reason);
        end
        fail($sformatf("slice %0d: handle record of %0d entries (flows %s) followed by %s, %s", slice,
                       partial_record[slice][HANDLES_COUNT_LSB+:2], pack_flows(partial_record[slice]), follower,
                       "expected a descriptor of one of its flows"));
      end
    end
    if (reason == REASON_HANDLES) begin
      handle_records++;
      if (record[HANDLES_COUNT_LSB+:2] < 2'd3) begin
        partial_records++;
        partial_waiting[slice] = 1'b1;
        partial_record[slice] = record;
      end
    end
  endfunction

  function automatic void finish_now();
    $display("[%0t] %s: %0d headers, %0d records, %0d descriptors checked, %0d errors", $time, test_name,
             accepted_total, records_total, model.descriptors_checked, model.errors);
    $display("[%0t] %s: %0d handle records, %0d of them partial", $time, test_name, handle_records,
             partial_records);
    $display("[%0t] %s: closes by size %0d, gap %0d, collision %0d, timer %0d, flush %0d, bypass %0d", $time,
             test_name, model.closes_sent[1], model.closes_sent[2], model.closes_sent[3], model.closes_sent[4],
             model.closes_sent[5], model.bypasses_sent);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, model.errors);
    end
    $finish;
  endfunction

  // Sequence traffic
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic void send(beat_t beat, logic probe = 1'b0, int handle = -1);
    item_t item;
    item.beat = beat;
    item.probe = probe;
    item.idle = 1'b0;
    if (handle < 0) begin
      item.handle = 24'(next_handle);
      next_handle++;
    end else begin
      item.handle = 24'(handle);
    end
    ingress_queue.push_back(item);
  endfunction

  function automatic void send_idle(int count);
    item_t item;
    item.idle = 1'b1;
    item.probe = 1'b0;
    item.handle = '0;
    item.beat = '{data: '0, keep: '0};
    repeat (count) ingress_queue.push_back(item);
  endfunction

  task automatic drain_queue(int depth = 0);
    while (ingress_queue.size() > depth) @(posedge clk_core);
  endtask

  function automatic beat_t flow_beat(int slice, int flow, int length, int which = 0, logic rtp = 1'b0,
                                      logic [15:0] serial = 16'd0);
    return packet::udp(table4.key(slice, flow, which), length, rtp, serial);
  endfunction

  function automatic void config_write(logic [15:0] address, logic [31:0] data);
    send(packet::config_packet(8'd1, address, data, 16'(next_tag)));
    next_tag++;
  endfunction

  function automatic void config_read(logic [15:0] address);
    send(packet::config_packet(8'd0, address, 32'd0, 16'(next_tag)));
    next_tag++;
  endfunction

  task automatic wait_time(longint target);
    while (time_low() < target) @(posedge clk_core);
  endtask

  // Wait until no tick is near, so time and gates are settled
  task automatic wait_quiet();
    if (ref_ps > 1000) begin
      while (cycle - last_tick_cycle < 60 || divider + 60 >= 625) @(posedge clk_core);
    end
  endtask

  task automatic wait_drained(longint limit);
    longint start = cycle;
    while (cycle - start < limit) begin
      cycles(32);
      if (model.drained()) break;
    end
  endtask

  function automatic void add_pointers(int first, int count, int salt);
    for (int i = first; i < first + count; i++) begin
      pool.push_back({16'hB0F0, 16'(salt), 32'(i * 64)});
    end
  endfunction

  function automatic void fill_pool(int count, int salt);
    pool.delete();
    add_pointers(0, count, salt);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // Reset both domains and wait for the sweep
  task automatic startup(int pool_size);
    fill_pool(pool_size, seed);
    rst_core_n = 1'b0;
    rst_ref_n = 1'b0;
    cycles(12);
    @(negedge clk_core) rst_ref_n = 1'b1;
    cycles(4);
    release_core();
    wait_ready();
  endtask

  task automatic release_core();
    wait_quiet();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_in_reset = 1'b0;
    core_in_reset_edge = 1'b0;
    waiting_ready = 1'b1;
    release_cycle = cycle;
    first_ready_cycle = -1;
    first_refill_cycle = -1;
    time_offset_low = -ref_ticks;
    time_offset_high = -ref_ticks + (ticks_since_ref_reset[0] ? 1 : 0);
    model.progress_at_time.delete();
  endtask

  task automatic wait_ready();
    while (waiting_ready) @(posedge clk_core);
    audit_enable = 1'b1;
  endtask

  task automatic assert_core_reset();
    @(negedge clk_core);
    enter_core_reset();
  endtask

  task automatic enter_core_reset();
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    audit_enable = 1'b0;
    model.reset();
    foreach (given_pointers[pointer]) pool.push_back(pointer);
    given_pointers.delete();
    foreach (returning[i]) pool.push_back(returning[i]);
    returning.delete();
    returning_due.delete();
    foreach (last_refill_serial[i]) last_refill_serial[i] = -1;

    // A core reset can lose the descriptor behind a partial handle record that has already left.
    foreach (partial_waiting[i]) partial_waiting[i] = 1'b0;
  endtask

  // Drain everything open, then give the verdict
  task automatic finish_run(longint limit);
    drain_queue();
    note($sformatf("draining, %0d flows open", model.open_flows()));
    wait_drained(limit);
    cycles(200);
    if (!model.drained()) begin
      fail($sformatf("not drained at the end, %0d flows open", model.open_flows()));
      model.report_open(8);
    end
    model.audit(progress, time_low(), 1'b1);
    if (given_pointers.size() + pool.size() == 0) fail("every pointer lost");
    foreach (partial_waiting[i]) begin
      if (partial_waiting[i]) begin
        fail($sformatf("slice %0d: handle record of %0d entries (flows %s) still without its descriptor at the end",
                       i, partial_record[i][HANDLES_COUNT_LSB+:2], pack_flows(partial_record[i])));
      end
    end
    finish_now();
  endtask

  // Build traffic
  logic [15:0] serials[SLICES*FLOWS];

  function automatic void feed_flows(int slice_low, int slice_high, int flow_low, int flow_step, int flow_count,
                                     int length_low, int length_high, logic rtp, int depth = 4, int slice_step = 1);
    while (ingress_queue.size() < depth) begin
      int slice = slice_low + slice_step * $urandom_range((slice_high - slice_low) / slice_step);
      int flow = flow_low + flow_step * $urandom_range(flow_count - 1);
      int length = $urandom_range(length_high, length_low);
      send(flow_beat(slice, flow, length, 0, rtp, serials[slice*FLOWS+flow]));
      serials[slice*FLOWS+flow]++;
    end
  endfunction

  // Check that a flow's descriptor has closed and nothing of it is pending
  function automatic void expect_closed(int slice, int flow, string what);
    flow_entry entry = model.flows[slice*FLOWS+flow];
    if (entry.state.open || entry.pending.size() != 0) begin
      fail($sformatf("%s: slice %0d flow %0d still open at time %0d, deadline at most %0d", what, slice, flow,
                     time_low(), entry.late_bound));
    end
  endfunction

  function automatic void expect_open(int slice, int flow, string what);
    flow_entry entry = model.flows[slice*FLOWS+flow];
    if (!entry.state.open && entry.pending.size() == 0) begin
      fail($sformatf("%s: slice %0d flow %0d already closed at time %0d", what, slice, flow, time_low()));
    end
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic flush_and_wait(string what);
    config_write(REG_CONTROL, 32'h7);
    drain_queue();
    wait_drained(60000);
    if (!model.drained()) begin
      fail($sformatf("%s: not drained after a flush, %0d flows open", what, model.open_flows()));
    end
    note($sformatf("%s done", what));
  endtask

  // Offer one header per cycle during a mass expiry
  task automatic run_workload();
    longint open_start;
    longint window_accepts;
    longint window_timers;
    longint window_start;
    max_cycles = 120000;
    startup(4096);
    config_write(REG_TIMEOUT, 10);
    drain_queue();

    note("opening every even flow");
    ingress_rate = 500;
    open_start = time_low();
    for (int f = 0; f < FLOWS / 2; f++) begin
      for (int s = 0; s < SLICES; s++) begin
        send(flow_beat(s, 2 * f, 64 + f));
      end
      drain_queue(8);
    end
    drain_queue();

    note("one header per cycle to the odd flows");
    ingress_rate = 1000;
    while (first_timer_cycle < 0 && time_low() < open_start + 40) begin
      feed_flows(0, SLICES - 1, 1, 2, FLOWS / 2, 16, 1472, 1'b0);
      @(posedge clk_core);
    end
    if (first_timer_cycle < 0) fail("no timer expiry seen");
    repeat (256) begin
      feed_flows(0, SLICES - 1, 1, 2, FLOWS / 2, 16, 1472, 1'b0);
      @(posedge clk_core);
    end
    window_accepts = accepted_total;
    window_timers = timer_records;
    window_start = cycle;
    figure("workload_window_start_ns", longint'($realtime));
    note($sformatf("window starts, %0d flows open", model.open_flows()));
    repeat (4096) begin
      feed_flows(0, SLICES - 1, 1, 2, FLOWS / 2, 16, 1472, 1'b0);
      @(posedge clk_core);
    end
    figure("workload_window_end_ns", longint'($realtime));
    window_accepts = accepted_total - window_accepts;
    window_timers = timer_records - window_timers;
    note($sformatf("window: %0d headers accepted, %0d timer closes, expiry from cycle %0d to %0d", window_accepts,
                   window_timers, first_timer_cycle, last_timer_cycle));
    if (last_timer_cycle < cycle - 64 || first_timer_cycle > window_start) begin
      fail($sformatf("the expiry did not span the window from cycle %0d to %0d", window_start, cycle));
    end
    figure("ingress_headers_per_kcycle", window_accepts * 1000 / 4096);
    finish_run(60000);
  endtask

  // Send every header to one slice while it expires and flushes
  task automatic run_single_slice();
    longint start_time;
    longint window_inserts;
    int slice = 5;
    max_cycles = 120000;
    startup(4096);
    config_write(REG_TIMEOUT, 8);
    drain_queue();

    note("opening 256 flows of one slice on both banks");
    start_time = time_low();
    for (int f = 0; f < 256; f++) begin
      send(flow_beat(slice, f, 200));
      drain_queue(4);
    end
    drain_queue();
    wait_time(start_time + 7);

    note("full rate to the slice while its flows expire");
    while (first_timer_cycle < 0 && time_low() < start_time + 30) begin
      feed_flows(slice, slice, 256, 1, 256, 16, 1472, 1'b0);
      @(posedge clk_core);
    end
    if (first_timer_cycle < 0) fail("no timer expiry seen");
    window_inserts = accepted_slice[slice];
    for (int i = 0; i < 4096; i++) begin
      if (i == 600) config_write(REG_CONTROL, 32'h7);
      feed_flows(slice, slice, 256, 1, 256, 16, 1472, 1'b0);
      @(posedge clk_core);
    end
    window_inserts = accepted_slice[slice] - window_inserts;
    note($sformatf("window: %0d inserts, %0d timer closes so far, %0d flush closes", window_inserts,
                   timer_records, model.closes_sent[REASON_FLUSH]));
    if (model.closes_sent[REASON_FLUSH] == 0) fail("no flush close during the window");
    figure("slice_inserts_per_kcycle", window_inserts * 1000 / 4096);

    note("hammering one flow");
    drain_queue();
    for (int i = 0; i < 1200; i++) begin
      if (i == 700) serials[slice*FLOWS+300] += 16'd3;
      send(flow_beat(slice, 300, 1000, 0, 1'b1, serials[slice*FLOWS+300]));
      serials[slice*FLOWS+300]++;
      drain_queue(4);
    end
    finish_run(60000);
  endtask

  // Time closing headers with nothing else in flight
  task automatic run_latency();
    int index = 0;
    max_cycles = 100000;
    startup(4096);
    config_write(REG_SIZE_LIMIT, 1000);
    config_write(REG_TIMEOUT, 12000);
    drain_queue();
    cycles(600);

    for (int s = 0; s < SLICES; s++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int kind = 0; kind < 3; kind++) begin
          int flow = 64 + 16 * kind + 2 * phase + (s & 1);
          int offset = (index % 11) - 5;
          if (kind != 1) begin
            send(flow_beat(s, flow, (kind == 2) ? 600 : 100));
            drain_queue();
            cycles(60);
          end
          // let a tick pass after the push, so the probe relies on the reload after the tick
          if (kind == 0) begin
            longint mark = last_tick_cycle;
            while (last_tick_cycle == mark) @(posedge clk_core);
          end
          wait_quiet();
          send_idle(phase);
          if (offset < 0) begin
            config_read(REG_ID);
            send_idle(-offset - 1);
          end
          case (kind)
            0: send(flow_beat(s, flow, 100, 1), 1'b1);
            1: send(flow_beat(s, flow, 1200), 1'b1);
            default: send(flow_beat(s, flow, 600), 1'b1);
          endcase
          if (offset >= 0) begin
            send_idle(offset);
            config_read(REG_ID);
          end
          drain_queue();
          cycles(60);
          index++;
        end
      end
      note($sformatf("slice %0d done, worst latency so far %0d", s, latency_worst));
    end
    if (latency_count != 3 * 2 * SLICES) begin
      fail($sformatf("%0d latency probes seen, expected %0d", latency_count, 3 * 2 * SLICES));
    end
    figure("close_latency_cycles", latency_worst);
    check_tick_reload();
    flush_and_wait("latency");
    finish_run(40000);
  endtask

  // Wait for the falling reference edge three rising edges ahead of a tick, 16 ns before it
  task automatic wait_before_tick();
    do @(negedge clk_ref); while (!(ref_release[1] && divider + 12 >= 625 && divider + 8 < 625));
    @(posedge clk_core);
  endtask

  // Change the timeout at a set offset from a tick, one offset a round, so that the first push
  // with the new timeout reaches each slice in every cycle of the reload and walk step that the
  // tick starts. The next tick must reload the bucket of that last push, so a closing header with
  // the same timeout waits for no reload.
  localparam int RELOAD_ROUNDS = 15;

  task automatic check_tick_reload();
    int     count_before = latency_count;
    int     timeout;
    longint first_latency;
    longint mark;
    note("the reload after a tick follows the timeout of the last push");
    config_write(REG_TIMEOUT, 20);
    for (int s = 0; s < SLICES; s++) send(flow_beat(s, 100, 100));
    drain_queue();
    for (int round = 0; round < RELOAD_ROUNDS; round++) begin
      timeout = 23 + 3 * round;
      wait_before_tick();
      cycles(6 + round);
      config_write(REG_TIMEOUT, timeout);
      for (int s = 0; s < SLICES; s++) send(flow_beat(s, 110 + round, 100));
      drain_queue();

      // After the next tick, close the new flow and then a second one with the same timeout on every
      // slice. The second never waits for a reload, and a reload costs the first at least a slot, so
      // the first may take at most one cycle more, which the slot phase can give.
      mark = last_tick_cycle;
      while (last_tick_cycle == mark) @(posedge clk_core);
      for (int s = 0; s < SLICES; s++) begin
        wait_quiet();
        send(flow_beat(s, 110 + round, 100, 1), 1'b1);
        drain_queue();
        cycles(40);
        first_latency = last_latency;
        send(flow_beat(s, 100, 100, (round + 1) % 2), 1'b1);
        drain_queue();
        cycles(40);
        if (first_latency > last_latency + 1) begin
          fail($sformatf("slice %0d, timeout %0d: the first close after a tick took %0d cycles, the next %0d",
                         s, timeout, first_latency, last_latency));
        end
      end
    end
    if (latency_count - count_before != 2 * RELOAD_ROUNDS * SLICES) begin
      fail($sformatf("%0d reload probes seen, expected %0d", latency_count - count_before,
                     2 * RELOAD_ROUNDS * SLICES));
    end
    note($sformatf("%0d rounds of timeout changes after a tick, worst latency %0d", RELOAD_ROUNDS, latency_worst));
  endtask

  // Mark full, partial and idle windows for power
  task automatic run_power();
    longint full_accepts[SLICES];
    longint partial_accepts[SLICES];
    longint full_total = 0;
    longint partial_total = 0;
    max_cycles = 120000;
    startup(4096);
    config_write(REG_TIMEOUT, 8);
    drain_queue();

    note("full load, 0.595 headers per cycle over every slice");
    ingress_rate = 595;
    repeat (3000) begin
      feed_flows(0, SLICES - 1, 0, 16, 32, 1472, 1472, 1'b1, 2);
      @(posedge clk_core);
    end
    figure("power_full_start_ns", longint'($realtime));
    full_accepts = accepted_slice;
    repeat (5000) begin
      feed_flows(0, SLICES - 1, 0, 16, 32, 1472, 1472, 1'b1, 2);
      @(posedge clk_core);
    end
    figure("power_full_end_ns", longint'($realtime));
    foreach (full_accepts[s]) begin
      full_accepts[s] = accepted_slice[s] - full_accepts[s];
      full_total += full_accepts[s];
      if (full_accepts[s] == 0) fail($sformatf("full load: slice %0d accepted no header", s));
    end
    figure("full_headers_per_kcycle", full_total * 1000 / 5000);

    // Feed both slices from one call. A second call with a smaller depth would
    // find the ingress queue never empty and starve its slice.
    note("partial load, 0.149 headers per cycle on slices 2 and 6");
    ingress_rate = 149;
    repeat (12000) begin
      feed_flows(2, 6, 0, 16, 32, 1472, 1472, 1'b1, 2, 4);
      @(posedge clk_core);
    end
    figure("power_partial_start_ns", longint'($realtime));
    partial_accepts = accepted_slice;
    repeat (5000) begin
      feed_flows(2, 6, 0, 16, 32, 1472, 1472, 1'b1, 2, 4);
      @(posedge clk_core);
    end
    figure("power_partial_end_ns", longint'($realtime));

    // check that both slices carry the partial load and the other six none
    foreach (partial_accepts[s]) begin
      partial_accepts[s] = accepted_slice[s] - partial_accepts[s];
      partial_total += partial_accepts[s];
      if (s != 2 && s != 6 && partial_accepts[s] != 0) begin
        fail($sformatf("partial load: idle slice %0d accepted %0d headers", s, partial_accepts[s]));
      end
    end
    figure("partial_inserts_slice2", partial_accepts[2]);
    figure("partial_inserts_slice6", partial_accepts[6]);
    figure("partial_headers_per_kcycle", partial_total * 1000 / 5000);
    if (partial_accepts[2] == 0 || partial_accepts[6] == 0 || 3 * partial_accepts[2] < partial_accepts[6] ||
        3 * partial_accepts[6] < partial_accepts[2]) begin
      fail($sformatf("partial load: slice 2 accepted %0d headers and slice 6 %0d, not both loaded",
                     partial_accepts[2], partial_accepts[6]));
    end

    note("traffic stopped, draining");
    drain_queue();
    wait_drained(40000);
    if (!model.drained()) begin
      fail("not drained before the idle window");
      model.report_open(8);
    end
    cycles(500);
    figure("power_idle_start_ns", longint'($realtime));
    cycles(5000);
    figure("power_idle_end_ns", longint'($realtime));
    finish_run(20000);
  endtask

  // Check size, gap, collision and bypass rules
  task automatic run_close_rules();
    flow_key_t key;
    flow_key_t other;
    max_cycles = 200000;
    startup(4096);

    note("size limit 65535");
    for (int i = 0; i < 44; i++) begin
      send(flow_beat(1, 10, 1472));
      send(flow_beat(1, 12, 1472));
      send(flow_beat(1, 14, 1472));
      send(flow_beat(1, 16, 1472));
      drain_queue(8);
    end
    send(flow_beat(1, 10, 767));
    send(flow_beat(1, 12, 766));
    send(flow_beat(1, 14, 768));
    send(flow_beat(1, 16, 1472));
    send(flow_beat(1, 16, 1472));
    send(flow_beat(1, 18, 65527));
    send(flow_beat(1, 18, 8));
    flush_and_wait("size limit 65535");

    note("size limit 64000");
    config_write(REG_SIZE_LIMIT, 64000);
    for (int i = 0; i < 43; i++) begin
      send(flow_beat(2, 10, 1472));
      send(flow_beat(2, 12, 1472));
      send(flow_beat(2, 14, 1472));
      drain_queue(8);
    end
    send(flow_beat(2, 10, 704));
    send(flow_beat(2, 12, 703));
    send(flow_beat(2, 14, 705));
    send(flow_beat(2, 20, 64000));
    send(flow_beat(2, 22, 63999));
    send(flow_beat(2, 22, 1));
    send(flow_beat(2, 24, 64001));
    send(flow_beat(2, 26, 65527));
    flush_and_wait("size limit 64000");

    note("size limit 1");
    config_write(REG_SIZE_LIMIT, 1);
    send(flow_beat(3, 10, 1));
    send(flow_beat(3, 12, 0));
    send(flow_beat(3, 12, 0));
    send(flow_beat(3, 12, 1));
    send(flow_beat(3, 14, 2));
    send(flow_beat(3, 16, 0));
    send(flow_beat(3, 16, 2));
    send(flow_beat(3, 18, 0));
    flush_and_wait("size limit 1");

    note("segment longer than the limit");
    config_write(REG_SIZE_LIMIT, 1000);
    send(flow_beat(4, 20, 500));
    send(flow_beat(4, 20, 1500));
    send(flow_beat(4, 20, 999));
    send(flow_beat(4, 20, 1));
    send(flow_beat(4, 22, 1000));
    config_write(REG_SIZE_LIMIT, 65535);
    flush_and_wait("long segment");

    note("sequence gaps");
    for (int n = 10; n <= 14; n++) if (n != 12) send(flow_beat(2, 30, 100, 0, 1'b1, 16'(n)));
    send(flow_beat(2, 32, 100, 0, 1'b1, 16'd65534));
    send(flow_beat(2, 32, 100, 0, 1'b1, 16'd65535));
    send(flow_beat(2, 32, 100, 0, 1'b1, 16'd0));
    send(flow_beat(2, 32, 100, 0, 1'b1, 16'd1));
    send(flow_beat(2, 34, 100, 0, 1'b1, 16'd500));
    send(flow_beat(2, 34, 100, 0, 1'b0));
    send(flow_beat(2, 34, 100, 0, 1'b1, 16'd700));
    send(flow_beat(2, 34, 100, 0, 1'b1, 16'd701));
    send(flow_beat(2, 34, 100, 0, 1'b1, 16'd800));
    config_write(REG_CONTROL, 32'h1);
    send(flow_beat(2, 36, 100, 0, 1'b1, 16'd5));
    send(flow_beat(2, 36, 100, 0, 1'b1, 16'd9));
    send(flow_beat(2, 36, 100, 0, 1'b1, 16'd100));
    config_write(REG_CONTROL, 32'h3);
    send(flow_beat(2, 36, 100, 0, 1'b1, 16'd7));
    send(flow_beat(2, 36, 100, 0, 1'b1, 16'd9));
    flush_and_wait("sequence gaps");

    note("collisions, VLANs and tagging");
    send(flow_beat(3, 40, 100, 0));
    send(flow_beat(3, 40, 100, 1));
    send(flow_beat(3, 40, 100, 0));
    send(flow_beat(3, 40, 100, 0));
    key = table4.key(3, 44);
    other = key;
    other.vlan_tagged = 1'b1;
    other.vlan = 12'd10;
    send(packet::udp(other, 300));
    other.vlan = 12'd20;
    send(packet::udp(other, 300));
    send(packet::udp(other, 300));
    send(packet::udp(key, 300));
    send(packet::udp(key, 300));
    other.vlan = 12'd0;
    send(packet::udp(other, 300));
    send(packet::udp(table6.key(4, 50), 700));
    send(packet::udp(table6.key(4, 50), 700));
    send(packet::udp(table6.key(4, 50), 700));
    send(packet::udp(table6.key(4, 50, 1), 700));
    send(packet::udp(table6.key(4, 52), 700, 1'b1, 16'd5));
    send(packet::udp(table6.key(4, 52), 700, 1'b1, 16'd9));
    send(packet::udp(table6.key(4, 52), 700, 1'b1, 16'd100));
    flush_and_wait("collisions");

    note("255 segments, one even flow and two alternating odd flows");
    for (int i = 0; i < 257; i++) begin
      send(flow_beat(6, 60, 10));
      send(flow_beat(0, 61, 10));
      send(flow_beat(0, 63, 10));
      drain_queue(8);
    end
    flush_and_wait("segment count");

    note("bypass kinds");
    key = table4.key(5, 70);
    send(packet::tcp(key));
    send(packet::fragment(key, 1'b1, 0));
    send(packet::fragment(key, 1'b0, 100));
    send(packet::icmp(key));
    send(packet::options(key));
    send(packet::extension(table6.key(1, 5)));
    send(packet::non_ip(16'h0806, 1'b0));
    send(packet::non_ip(CONFIG_ETHERTYPE, 1'b1));
    send(packet::double_tag(key));
    send(packet::truncated(key));
    send(packet::udp_short(key));
    config_write(REG_CONTROL, 32'h2);
    send(flow_beat(5, 72, 300));
    send(flow_beat(5, 72, 300));
    config_write(REG_CONTROL, 32'h3);
    send(flow_beat(5, 74, 0));
    send(flow_beat(5, 74, 0));
    send(flow_beat(5, 74, 5));
    flush_and_wait("bypass kinds");
    finish_run(40000);
  endtask

  // Access every register, then change the timeout in traffic and flush
  task automatic run_config();
    longint start_time;
    max_cycles = 200000;
    startup(1024);

    note("reset values");
    config_read(REG_ID);
    config_read(REG_CONTROL);
    config_read(REG_SIZE_LIMIT);
    config_read(REG_TIMEOUT);
    config_read(REG_TIME);
    config_read(REG_HEADERS);
    config_read(REG_BYPASSES);
    config_read(REG_CLOSES_SIZE);
    config_read(REG_CLOSES_GAP);
    config_read(REG_CLOSES_COLLISION);
    config_read(REG_CLOSES_TIMER);
    config_read(REG_CLOSES_FLUSH);
    drain_queue();

    note("writes and read-back");
    config_write(REG_SIZE_LIMIT, 32'h0001_2345);
    config_read(REG_SIZE_LIMIT);
    config_write(REG_SIZE_LIMIT, 32'd0);
    config_read(REG_SIZE_LIMIT);
    config_write(REG_SIZE_LIMIT, 32'd65535);
    config_read(REG_SIZE_LIMIT);
    config_write(REG_TIMEOUT, 32'd0);
    config_read(REG_TIMEOUT);
    config_write(REG_TIMEOUT, 32'd16383);
    config_read(REG_TIMEOUT);
    config_write(REG_TIMEOUT, 32'h0000_4005);
    config_read(REG_TIMEOUT);
    config_write(REG_CONTROL, 32'h0);
    config_read(REG_CONTROL);
    config_write(REG_CONTROL, 32'h2);
    config_read(REG_CONTROL);
    config_write(REG_CONTROL, 32'h3);
    config_read(REG_CONTROL);
    config_read(16'hF00C);
    drain_queue();
    wait_quiet();
    config_write(REG_TIME, 32'd1234);
    config_read(REG_TIME);
    drain_queue();
    cycles(2500);
    config_read(REG_TIME);

    note("unknown addresses, read-only registers and opcodes");
    config_read(16'h0014);
    config_read(16'h0028);
    config_read(16'h0044);
    config_read(16'h0FFC);
    config_read(16'h0002);
    config_write(16'h0014, 32'h1);
    config_write(REG_ID, 32'h0);
    config_read(REG_ID);
    config_write(REG_HEADERS, 32'h55);
    config_read(REG_HEADERS);
    send(packet::config_packet(8'd2, REG_TIMEOUT, 32'd9, 16'(next_tag)));
    next_tag++;
    send(packet::config_packet(8'hFF, REG_CONTROL, 32'd0, 16'(next_tag)));
    next_tag++;
    config_read(REG_TIMEOUT);
    config_read(REG_CONTROL);
    send(packet::config_packet(8'd1, REG_TIMEOUT, 32'd3, 16'(next_tag), 1'b1));
    next_tag++;
    config_read(REG_TIMEOUT);
    drain_queue();

    note("timeout written in traffic");
    config_write(REG_TIMEOUT, 30);
    drain_queue();
    start_time = time_low();
    for (int i = 0; i < 64; i++) begin
      send(flow_beat(i % SLICES, 100 + i, 100));
      drain_queue(4);
    end
    config_read(REG_HEADERS);
    config_read(REG_CLOSES_SIZE);
    wait_time(start_time + 3);
    for (int i = 0; i < 64; i++) begin
      send(flow_beat(i % SLICES, 100 + i, 100));
      if (i == 32) config_write(REG_TIMEOUT, 5);
      send(flow_beat(i % SLICES, 300 + i, 100));
      drain_queue(4);
    end
    config_read(REG_TIMEOUT);
    wait_time(start_time + 12);
    config_read(REG_CLOSES_TIMER);
    config_read(REG_HEADERS);
    wait_drained(60000);

    note("flush with headers behind it");
    for (int i = 0; i < 100; i++) begin
      send(flow_beat(i % SLICES, 200 + i, 100));
      drain_queue(4);
    end
    config_write(REG_CONTROL, 32'h7);
    for (int i = 0; i < 50; i++) send(flow_beat(i % SLICES, 200 + 2 * i, 50));
    config_read(REG_CONTROL);
    config_write(REG_CONTROL, 32'h7);
    config_write(REG_CONTROL, 32'h7);
    for (int i = 0; i < 50; i++) send(flow_beat(i % SLICES, 201 + 2 * i, 50));
    drain_queue();
    wait_drained(60000);
    cycles(200);

    check_alternating_timeouts();

    note("counters at rest");
    config_read(REG_HEADERS);
    config_read(REG_BYPASSES);
    config_read(REG_CLOSES_SIZE);
    config_read(REG_CLOSES_GAP);
    config_read(REG_CLOSES_COLLISION);
    config_read(REG_CLOSES_TIMER);
    config_read(REG_CLOSES_FLUSH);
    finish_run(40000);
  endtask

  // Send 500 headers to one slice with the timeout changed before each, alternating 30 and 31, over
  // about two ticks. Every header needs a reload of the push-head register, and the deadlines must
  // still follow the time: each descriptor closes no sooner than its accept time plus its timeout,
  // less the 1 us that a reload right after a tick allows.
  task automatic check_alternating_timeouts();
    note("500 headers to slice 6 with the timeout alternating between 30 and 31");
    wait_quiet();
    for (int i = 0; i < 500; i++) begin
      config_write(REG_TIMEOUT, (i % 2 == 0) ? 31 : 30);
      send(flow_beat(6, i, 100));
    end
    drain_queue();
    wait_drained(60000);
  endtask

  // Recycle a small pool and stall the descriptor stream
  task automatic check_moving(longint mark, string what);
    if (accepted_total == mark) fail($sformatf("%s: ingress stalled", what));
  endtask

  task automatic run_backpressure();
    longint mark;
    longint start_time;
    longint timers_before;
    longint low_cycle;
    max_cycles = 330000;
    startup(SLICES);
    check_smallest_pool(SLICES - 1);
    add_pointers(SLICES, 64 - SLICES, seed);
    config_write(REG_SIZE_LIMIT, 3000);
    config_write(REG_TIMEOUT, 5);
    drain_queue();

    note("two slices, 64 recycled buffers, random ready");
    ready_percent = 70;
    ingress_rate = 500;
    for (int i = 0; i < 20000; i++) begin
      if (i % 2000 == 0) mark = accepted_total;
      feed_flows(0, 1, 0, 1, 32, 900, 1100, 1'b0, 2);
      @(posedge clk_core);
      if (i % 2000 == 1999) check_moving(mark, "two slices");
    end

    note("one slice, 64 recycled buffers");
    for (int i = 0; i < 10000; i++) begin
      if (i % 2000 == 0) mark = accepted_total;
      feed_flows(3, 3, 0, 1, 64, 200, 1400, 1'b0, 2);
      @(posedge clk_core);
      if (i % 2000 == 1999) check_moving(mark, "one slice");
    end
    drain_queue();
    ready_percent = 100;
    wait_drained(60000);
    if (!model.drained()) begin
      fail("not drained after the small pool phases");
      model.report_open(8);
    end

    note("a slice without pointers, configuration reads behind its headers");
    ingress_rate = 1000;
    refill_hold = 1'b1;
    cycles(100);
    mark = accepted_total;
    for (int i = 0; i < 48; i++) begin
      send(packet::tcp(table4.key(2, 300 + i)));
      config_read(REG_ID);
    end
    cycles(50);
    while (cycle - last_accept_cycle < 300) @(posedge clk_core);
    note($sformatf("ingress held after %0d of 96 beats", accepted_total - mark));
    if (ingress_queue.size() == 0) fail("ingress did not hold for the slice without pointers");
    for (int i = 0; i < 16; i++) begin
      send(packet::tcp(table4.key(2, 360 + i)));
      send(packet::tcp(table4.key(2, 380 + i)));
      config_read(REG_ID);
    end
    refill_hold = 1'b0;
    drain_queue();
    wait_drained(20000);
    if (!model.drained()) begin
      fail("not drained after the slice without pointers");
      model.report_open(8);
    end

    check_held_walk(6);
    check_held_swap("walk", 5, 7);
    check_held_relink(6);

    // Run the relink case ahead of every flush. The model judges a flush marker by each flow's present
    // state, so a flow reopened after the marker by a collision reads as left open by that flush.
    check_held_swap("relink", 5, 307);

    note("descriptor_ready low through an expiry");
    config_write(REG_TIMEOUT, 5);
    drain_queue();
    start_time = time_low();
    for (int i = 0; i < 256; i++) begin
      send(flow_beat(i % SLICES, 2 * i, 100 + i));
      drain_queue(4);
    end
    drain_queue();

    // Open a flow on every slice in each of the next microseconds, so every bucket that the late walk
    // reaches holds flows. Then set the push registers to timeout 255, whose bucket is the one just
    // behind the current time, so the walk that catches up after the stall takes it from the register.
    for (int step = 2; step < 5; step++) begin
      wait_time(start_time + step);
      if (step == 3) begin
        timers_before = timer_records;
        low_cycle = cycle;
        ready_force_low = 1'b1;
      end
      for (int s = 0; s < SLICES; s++) send(flow_beat(s, 2 * step - 1, 100));
      drain_queue();
    end
    config_write(REG_TIMEOUT, 255);
    for (int s = 0; s < SLICES; s++) send(flow_beat(s, 1, 100));
    drain_queue();
    while (cycle - low_cycle < 6000) @(posedge clk_core);
    if (timer_records != timers_before) fail("timer records moved while descriptor_ready was low");
    ready_force_low = 1'b0;
    wait_time(start_time + 12);
    for (int step = 2; step < 5; step++) begin
      for (int s = 0; s < SLICES; s++) expect_closed(s, 2 * step - 1, "opened before the stall");
    end
    flush_and_wait("stalled expiry");
    check_held_flush(6);
    check_held_swap("flush", 5, 307);
    finish_run(60000);
  endtask

  // Send a data header that opens a descriptor on an unlinked flow, and watch when it closes
  function automatic void send_watched(int slice, int flow, logic exact, logic report, int which = 0);
    watched[next_handle] = '{slice: slice, flow: flow, timeout: 0, exact: exact, report: report, open_low: 0,
                             open_high: 0};
    send(flow_beat(slice, flow, 100, which));
  endfunction

  function automatic void expect_watched_closed(string what);
    foreach (watched[handle]) begin
      fail($sformatf("%s: slice %0d flow %0d, opened at time %0d, still open at time %0d", what,
                     watched[handle].slice, watched[handle].flow, watched[handle].open_low, time_low()));
    end
    watched.delete();
  endfunction

  task automatic wait_tick(int offset);
    longint mark = last_tick_cycle;
    while (last_tick_cycle == mark) @(posedge clk_core);
    cycles(offset);
  endtask

  task automatic wait_into(longint target, int offset);
    wait_time(target);
    cycles(offset);
  endtask

  // Leave a slice without pointers and hold the egress, with a set number of bypass records in the
  // slice's queue. Bypass records leave until the slice has used up its pointers, and the rest wait.
  task automatic hold_queue(int slice, int records);
    int waiting;
    refill_hold = 1'b1;
    while (model.bypasses.size() == 0) begin
      for (int i = 0; i < 8; i++) send(packet::tcp(table4.key(slice, 480 + i)));
      drain_queue();
      cycles(200);
    end
    waiting = model.bypasses.size();
    if (waiting > records) fail($sformatf("slice %0d holds %0d bypass records, not %0d", slice, waiting, records));
    ready_force_low = 1'b1;
    for (int i = waiting; i < records; i++) send(packet::tcp(table4.key(slice, 480 + i % 8)));
    drain_queue();
    note($sformatf("slice %0d without pointers and descriptor_ready low, %0d bypass records in its queue", slice,
                   records));
  endtask

  function automatic void release_queue();
    refill_hold = 1'b0;
    ready_force_low = 1'b0;
    note("descriptor_ready and refill released");
  endfunction

  // Run one slice on the smallest pool that cannot hang, with a slow host and the egress free. One
  // pointer circulates for the slice, so bypass headers sent as fast as their records leave keep its
  // queue one or two entries short of full. Its walks wait for room through the stream, while inserts,
  // which need one entry, go on. Each round opens two flows whose walk falls in the stream, then opens
  // a flow every 400 cycles of it.
  task automatic check_smallest_pool(int slice);
    longint start_time;
    int     flow = 0;
    note($sformatf("pool of %0d pointers, host round trip 1 to 200 cycles, every header to slice %0d", SLICES,
                   slice));
    round_trip_low = 1;
    round_trip_high = 200;
    watched_closes = 0;
    watched_lag_worst = 0;
    for (int timeout = 2; timeout <= 5; timeout++) begin
      note($sformatf("smallest pool: flows opened with timeout %0d through 7 us of bypass headers", timeout));
      config_write(REG_TIMEOUT, timeout);
      drain_queue();
      wait_tick(100);
      start_time = time_low();
      for (int i = 0; i < 2; i++) begin
        send_watched(slice, flow, 1'b0, 1'b0);
        flow++;
      end

      // keep 15 bypass records outstanding from the microsecond before their walk
      wait_into(start_time + timeout - 1, 300);
      for (int i = 0; i < 7000; i++) begin
        if (i % 400 == 200) begin
          send_watched(slice, flow, 1'b0, 1'b0);
          flow++;
        end
        if (model.bypasses.size() + ingress_queue.size() < 15) send(packet::tcp(table4.key(slice, 400 + i % 8)));
        @(posedge clk_core);
      end
      drain_queue();
      wait_drained(60000);
    end
    expect_watched_closed("smallest pool");
    note($sformatf("smallest pool: %0d timer closes checked, the latest %0d us after its deadline",
                   watched_closes, watched_lag_worst));
    if (watched_lag_worst < 1) fail("smallest pool: no close came late, so the walks never waited for pointers");
    round_trip_high = 0;
    cycles(250);
  endtask

  // Open descriptors on unlinked flows of a slice just after a tick, with one timeout
  task automatic open_at_tick(int slice, int timeout, int first, int count, output longint start_time);
    config_write(REG_TIMEOUT, timeout);
    drain_queue();
    wait_tick(100);
    start_time = time_low();
    for (int f = 0; f < count; f++) send(flow_beat(slice, first + f, 100));
    drain_queue();
  endtask

  // Flush every slice early in a microsecond with descriptor_ready held low
  task automatic flush_held(longint time_base);
    wait_into(time_base, 100);
    ready_force_low = 1'b1;
    config_write(REG_CONTROL, 32'h7);
    drain_queue();
  endtask

  // Hold the walk of a bucket at its first visit for four microseconds, and open descriptors meanwhile
  task automatic check_held_walk(int slice);
    longint start_time;
    note($sformatf("slice %0d: a walk held at its first visit by a full queue", slice));
    open_at_tick(slice, 6, 100, 8, start_time);

    // fill the queue to two entries short of full before the walk of start + 6
    wait_into(start_time + 4, 150);
    hold_queue(slice, 14);

    // open two flows in mid-microsecond at start + 7 to start + 9
    for (int step = 7; step < 10; step++) begin
      wait_into(start_time + step, 300);
      send_watched(slice, 110 + 2 * (step - 7), 1'b1, 1'b1);
      send_watched(slice, 111 + 2 * (step - 7), 1'b1, 1'b1);
      drain_queue();
    end
    wait_into(start_time + 10, 300);
    release_queue();
    wait_into(start_time + 16, 300);
    expect_watched_closed("held walk");
    wait_drained(20000);
  endtask

  // Hold a walk at its relinks for four microseconds. Each round sends the last bypass record two
  // cycles later into the walk, so the queue runs out of room at another step of the relinks.
  task automatic check_held_relink(int slice);
    longint start_time;
    for (int round = 0; round < 4; round++) begin
      note($sformatf("slice %0d: a walk of 40 relinks held by a full queue, round %0d", slice, round));
      open_at_tick(slice, 3, 200, 40, start_time);

      // reopen each by a collision with a longer timeout, so it stays in bucket start + 3, and push one
      // fresh flow with that timeout, which the push register then keeps
      wait_into(start_time + 1, 100);
      config_write(REG_TIMEOUT, 12);
      for (int f = 0; f < 40; f++) send_watched(slice, 200 + f, 1'b1, 1'b0, 1);
      send_watched(slice, 240, 1'b1, 1'b1);
      drain_queue();

      // fill the queue to three entries short of full, and send the last record into the walk
      wait_into(start_time + 2, 150);
      hold_queue(slice, 13);
      if (time_high() != start_time + 2) fail("held relink: the queue was not filled before the walk");
      wait_tick(40 + 2 * round);
      send(packet::tcp(table4.key(slice, 490)));

      // open two flows in mid-microsecond at start + 4 to start + 6
      for (int step = 4; step < 7; step++) begin
        wait_into(start_time + step, 300);
        send_watched(slice, 250 + 2 * (step - 4), 1'b1, 1'b1);
        send_watched(slice, 251 + 2 * (step - 4), 1'b1, 1'b1);
        drain_queue();
      end
      wait_into(start_time + 7, 300);
      release_queue();
      wait_into(start_time + 18, 300);
      expect_watched_closed("held relink");
      wait_drained(20000);
    end
  endtask

  // Hold a flush walk for four microseconds once it has passed the low flows. Its own closes of flows
  // 300 to 399 fill the queue, so that the fresh flows below were visited before it waits.
  task automatic check_held_flush(int slice);
    longint start_time;
    note($sformatf("slice %0d: a flush walk held by a full queue", slice));
    open_at_tick(slice, 8, 300, 100, start_time);

    // flush with the egress held
    flush_held(start_time + 1);

    // open two flows in mid-microsecond at start + 3 to start + 5
    for (int step = 3; step < 6; step++) begin
      wait_into(start_time + step, 300);
      send_watched(slice, 10 + 2 * (step - 3), 1'b1, 1'b1);
      send_watched(slice, 11 + 2 * (step - 3), 1'b1, 1'b1);
      drain_queue();
    end
    wait_into(start_time + 6, 300);
    ready_force_low = 1'b0;
    note("descriptor_ready released");
    wait_into(start_time + 14, 300);
    expect_watched_closed("held flush");
    wait_drained(20000);
  endtask

  // Run the reference clock 100 times faster until three microseconds before a target time, so that a
  // level-1 deadline comes within a few thousand cycles. Ticks then come every 10 cycles, as in the wrap
  // run, and the last ones before the target at the usual rate again.
  task automatic skip_to(longint target);
    int kept = ref_ps;
    note($sformatf("time base 100 times faster up to time %0d", target - 3));
    ref_ps = kept / 100;
    while (time_high() < target - 3) @(posedge clk_core);
    ref_ps = kept;
  endtask

  // Hold a walk, a relink or a flush walk by a full queue, write the timeout in mid-microsecond and
  // open 16 descriptors on fresh flows of the slice, whose inserts need the bucket of the new timeout
  task automatic check_held_swap(string kind, int slice, int timeout);
    string  what = $sformatf("held %s, timeout %0d", kind, timeout);
    longint start_time;
    longint write_time;
    longint offered;
    longint mark;
    longint taken;
    note($sformatf("slice %0d: timeout %0d written while a %s waits for queue room", slice, timeout,
                   kind == "flush" ? "flush walk" : kind));
    if (kind == "relink") begin
      open_at_tick(slice, 5, 200, 40, start_time);

      // reopen each by a collision with a longer timeout, so the walk of start + 5 relinks it
      wait_into(start_time + 1, 500);
      config_write(REG_TIMEOUT, 20);
      for (int f = 0; f < 40; f++) send_watched(slice, 200 + f, 1'b1, 1'b0, 1);
      drain_queue();

      // fill the queue to three entries short of full, and send the last record into the relinks
      wait_into(start_time + 4, 150);
      hold_queue(slice, 13);
      if (time_high() != start_time + 4) fail($sformatf("%s: the queue was not filled before the walk", what));
      wait_tick(40);
      send(packet::tcp(table4.key(slice, 490)));
      write_time = start_time + 7;
    end else if (kind == "flush") begin
      open_at_tick(slice, 8, 300, 100, start_time);

      // flush with the egress held, so the walk waits past flow 300
      flush_held(start_time + 1);
      write_time = start_time + 3;
    end else begin
      open_at_tick(slice, 6, 100, 8, start_time);

      // fill the queue to two entries short of full before the walk of start + 6
      cycles(500);
      hold_queue(slice, 14);
      write_time = start_time + 8;
    end

    // write the timeout about 400 cycles before a tick, then offer 16 headers at once
    wait_into(write_time, 600);
    config_write(REG_TIMEOUT, timeout);
    drain_queue();
    mark = accepted_total;
    for (int f = 0; f < 16; f++) send_watched(slice, 20 + f, 1'b1, f == 0);
    offered = cycle;
    while (accepted_total - mark < 16 && cycle - offered < 1500) @(posedge clk_core);
    taken = last_accept_cycle - offered;

    // The reload takes at most four slots and the inserts one slot each, 2 * (4 + 16) = 40 cycles.
    if (accepted_total - mark < 16) begin
      fail($sformatf("%s: %0d of 16 headers taken in %0d cycles", what, accepted_total - mark, cycle - offered));
    end else if (taken > 40) begin
      fail($sformatf("%s: 16 headers taken %0d cycles after the first was offered, more than 40", what, taken));
    end else begin
      note($sformatf("%s: 16 headers taken in %0d cycles", what, taken));
    end
    if (kind == "flush") begin
      ready_force_low = 1'b0;
      note("descriptor_ready released");
    end else begin
      release_queue();
    end

    // close the relinked flows, then wait for the deadline of the 16
    if (kind == "relink") wait_into(start_time + 22, 300);
    if (timeout >= 256) begin
      wait_into(write_time + 2, 300);
      skip_to(write_time + timeout);
    end
    wait_into(write_time + timeout + 1, 300);
    expect_watched_closed(what);
    wait_drained(20000);
  endtask

  // Run the timer cases of the backpressure run alone
  task automatic run_timer_backlog();
    string only;
    max_cycles = 340000;
    if (!$value$plusargs("timer_case=%s", only)) only = "all";
    startup(SLICES);
    if (only == "all" || only == "pool") check_smallest_pool(SLICES - 1);
    add_pointers(SLICES, 64 - SLICES, seed);
    if (only == "all" || only == "walk") check_held_walk(6);
    if (only == "all" || only == "swap" || only == "swap_walk") begin
      check_held_swap("walk", 5, 7);
      check_held_swap("walk", 5, 307);
    end
    if (only == "all" || only == "relink") check_held_relink(6);
    if (only == "all" || only == "swap" || only == "swap_relink") begin
      check_held_swap("relink", 5, 7);
      check_held_swap("relink", 5, 307);
    end
    if (only == "all" || only == "flush") check_held_flush(6);
    if (only == "all" || only == "swap" || only == "swap_flush") begin
      check_held_swap("flush", 5, 7);
      check_held_swap("flush", 5, 307);
    end
    finish_run(60000);
  endtask

  // Assert the core reset between two edges with both ports offering a transfer
  task automatic reset_phases();
    real phases[5] = '{0.01, 0.25, 0.5, 0.75, 0.99};
    foreach (phases[i]) begin
      note($sformatf("core reset at phase %0.2f of the cycle, header and refill beat offered", phases[i]));
      repeat (64) begin
        feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
        @(posedge clk_core);
      end
      wait_quiet();

      // Find a cycle in which both ports would take a transfer at the next edge.
      for (int attempt = 0; attempt <= 1000; attempt++) begin
        feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
        @(posedge clk_core);
        #(phases[i] * period_ns);
        if (ingress_tvalid && ingress_tready && refill_valid && refill_ready) break;
        if (attempt == 1000) fail("no cycle in 1000 with both ports ready and offered");
      end

      // assert the reset and check the outputs at once
      watch_phase = phases[i];
      watch_edges = 0;
      watch_released_edges = 0;
      watch_ingress = 1'b1;
      watch_refill = 1'b1;
      enter_core_reset();
      #1ps;
      if (ingress_tready || refill_ready) begin
        fail($sformatf("reset at phase %0.2f: ready high 1 ps after the assertion, tready %0d refill_ready %0d",
                       phases[i], ingress_tready, refill_ready));
      end

      // hold both offers through the reset and the sweep
      repeat (20) begin
        feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
        @(posedge clk_core);
      end
      release_core();
      while ((watch_ingress || watch_refill || waiting_ready) && cycle - release_cycle < 2000) begin
        feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
        @(posedge clk_core);
      end
      if (watch_ingress || watch_refill) begin
        fail($sformatf("reset at phase %0.2f: a port did not take its transfer within 2000 edges of the release",
                       phases[i]));
        watch_ingress = 1'b0;
        watch_refill = 1'b0;
      end
      note($sformatf("first transfers at edge %0d after the assertion, edge %0d after the release", watch_edges,
                     watch_released_edges));
      audit_enable = 1'b1;
    end
  endtask

  // Reset each domain alone
  task automatic run_resets();
    longint start_time;
    longint held_time;
    longint timers_before;
    longint accepted_before;
    max_cycles = 150000;
    startup(4096);
    config_write(REG_TIMEOUT, 20);
    drain_queue();

    note("traffic on two slices, the other slices gated");
    ingress_rate = 300;
    repeat (3000) begin
      feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
      @(posedge clk_core);
    end
    wait_quiet();
    feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
    note("core reset alone in traffic");
    assert_core_reset();
    accepted_before = accepted_total;
    repeat (20) begin
      feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
      @(posedge clk_core);
    end
    if (accepted_total != accepted_before) fail("header accepted in reset");
    release_core();
    while (waiting_ready) begin
      feed_flows(0, 1, 0, 1, 64, 100, 1400, 1'b0);
      @(posedge clk_core);
    end
    audit_enable = 1'b1;
    cycles(2);
    if (last_accept_cycle != first_ready_cycle) begin
      fail($sformatf("first header after reset accepted at cycle %0d, tready rose at %0d", last_accept_cycle,
                     first_ready_cycle));
    end
    if (refill_serial == 0) fail("no refill beat after reset");
    ingress_rate = 1000;
    reset_phases();
    config_write(REG_TIMEOUT, 6);
    repeat (2000) begin
      feed_flows(0, SLICES - 1, 0, 1, 512, 100, 1400, 1'b0);
      @(posedge clk_core);
    end
    flush_and_wait("core reset");
    if (!model.drained()) begin
      fail("not drained after the core reset");
      model.report_open(8);
    end

    // The bypassed synchronizer releases the core two edges sooner.
    note("core reset in test mode");
    test_mode = 1'b1;
    assert_core_reset();
    cycles(20);
    ready_edge = READY_EDGE - 2;
    release_core();
    wait_ready();
    ready_edge = READY_EDGE;
    test_mode = 1'b0;
    config_write(REG_TIMEOUT, 6);
    drain_queue();

    for (int round = 0; round < 2; round++) begin
      note($sformatf("reference reset alone, toggle %0s", round == 0 ? "odd" : "even"));
      start_time = time_low();
      for (int i = 0; i < 32; i++) begin
        send(flow_beat(i % 4, 400 + i, 100));
      end
      drain_queue();
      wait_time(start_time + 2);
      while (ticks_since_ref_reset[0] != (round == 0)) @(posedge clk_core);
      cycles(100);
      timers_before = timer_records;
      @(negedge clk_ref) rst_ref_n = 1'b0;
      held_time = time_high();
      cycles(3000);
      config_read(REG_TIME);
      send(flow_beat(4, 450, 100));
      cycles(5000);
      if (timer_records != timers_before) fail("timer close while the reference domain was in reset");
      config_read(REG_TIME);
      @(negedge clk_ref) rst_ref_n = 1'b1;
      cycles(2500);
      wait_quiet();
      config_read(REG_TIME);
      drain_queue();
      wait_drained(40000);
      if (!model.drained()) begin
      fail("not drained after the reference reset");
      model.report_open(8);
    end
    end

    note("lone closing headers into gated slices");
    config_write(REG_SIZE_LIMIT, 1000);
    send(flow_beat(6, 78, 100));
    drain_queue();
    cycles(300);
    while (cycle - last_tick_cycle < 200 || divider + 100 >= 625) @(posedge clk_core);
    send(flow_beat(4, 77, 1500), 1'b1);
    drain_queue();
    cycles(300);
    while (cycle - last_tick_cycle < 200 || divider + 100 >= 625) @(posedge clk_core);
    send(flow_beat(6, 78, 100, 1), 1'b1);
    drain_queue();
    cycles(100);
    if (latency_count != 2) fail($sformatf("%0d latency probes seen, expected 2", latency_count));
    note($sformatf("worst latency into a gated slice %0d cycles", latency_worst));
    flush_and_wait("resets");
    finish_run(40000);
  endtask

  // Mix seeded traffic with level-1 timeouts
  flow_key_t random_keys[$];
  flow_key_t colliding_keys[$];

  function automatic beat_t random_bypass(flow_key_t key);
    case ($urandom_range(6))
      0: return packet::tcp(key);
      1: return packet::fragment(key, 1'b1, 0);
      2: return packet::icmp(key);
      3: return packet::options(key);
      4: return packet::non_ip(16'h0806, 1'b0);
      5: return packet::udp_short(key);
      default: return packet::fragment(key, 1'b0, 64);
    endcase
  endfunction

  function automatic void random_step();
    int choice = $urandom_range(999);
    int pick = $urandom_range(random_keys.size() - 1);
    flow_key_t key = random_keys[pick];
    if ($urandom_range(19) == 0) begin
      pick = random_keys.size() + $urandom_range(colliding_keys.size() - 1);
      key = colliding_keys[pick-random_keys.size()];
    end
    if (choice < 30) begin
      send(random_bypass(key));
    end else if (choice < 40) begin
      config_read(16'($urandom_range(16) * 4));
    end else if (choice < 42) begin
      config_write(REG_TIMEOUT, $urandom_range(700, 257));
    end else if (choice < 43) begin
      config_write(REG_SIZE_LIMIT, $urandom_range(65535, 3000));
    end else if (choice < 44) begin
      config_write(REG_TIMEOUT, ($urandom_range(3) == 0) ? $urandom_range(1500, 701) : $urandom_range(60, 20));
    end else if (choice < 45) begin
      config_write(REG_CONTROL, $urandom_range(3, 1));
    end else if (choice < 47) begin
      config_write(REG_CONTROL, 32'h3);
    end else begin
      int length = $urandom_range(1472, 1);
      logic rtp = (pick % 3) != 0 && !key.v6;
      if ($urandom_range(99) == 0) length = $urandom_range(65527, 8000);
      if ($urandom_range(99) == 0) serials[pick] += 16'($urandom_range(9, 2));
      send(packet::udp(key, length, rtp, serials[pick]));
      serials[pick]++;
    end
  endfunction

  task automatic run_random(logic wrap);
    flow_key_t key;
    flow_key_t cascade[$];
    longint start_time;
    longint move_time;
    max_cycles = 400000;
    startup(512);
    for (int i = 0; i < 40; i++) begin
      key = table4.key($urandom_range(SLICES - 1), $urandom_range(FLOWS - 1));
      random_keys.push_back(key);
      if (i % 5 == 0) begin
        colliding_keys.push_back(table4.key(hash_slice(key_hash(key)), int'(key_hash(key) & 511), 1));
      end
      if (i % 8 == 3) begin
        key.vlan_tagged = 1'b1;
        key.vlan = 12'(i + 100);
        colliding_keys.push_back(key);
      end
    end
    for (int i = 0; i < 6; i++) random_keys.push_back(table6.key($urandom_range(SLICES - 1), $urandom_range(FLOWS - 1)));

    note("level-1 flows hammered across their move into level 0");
    if (wrap) begin
      note("time set to 32600, nothing linked");
      config_write(REG_TIME, 32600);
    end
    config_write(REG_TIMEOUT, 300);
    drain_queue();
    cycles(40);
    config_read(REG_TIME);
    start_time = time_low();
    move_time = (start_time + 256) / 256 * 256;
    for (int i = 0; i < 16; i++) begin
      cascade.push_back(table4.key(i % SLICES, 480 + i / SLICES));
      send(packet::udp(cascade[i], 100));
    end
    drain_queue();
    wait_time(move_time - 2);
    for (int i = 0; i < 300; i++) begin
      if (i % 4 < 2) begin
        send(packet::udp(cascade[(i%2)*SLICES], 10));
      end else begin
        send(packet::udp(cascade[$urandom_range(15)], 10));
      end
      drain_queue(2);
    end
    drain_queue();
    wait_time(start_time + 330);
    config_read(REG_TIME);
    foreach (cascade[i]) begin
      flow_entry entry = model.flows[(i%SLICES)*FLOWS+480+i/SLICES];
      int closes;
      longint oldest;
      if (entry.state.open || entry.pending.size() != 0) begin
        fail($sformatf("slice %0d flow %0d not expired at time %0d after its level-1 move at %0d, %s", i % SLICES,
                       480 + i / SLICES, time_low(), move_time, model.final_state(entry, closes, oldest).text()));
      end
    end

    note("random mix");
    ready_percent = 85;
    for (int block = 0; block < (wrap ? 8 : 16); block++) begin
      ingress_rate = $urandom_range(900, 200);
      if (block == 5) config_write(REG_CONTROL, 32'h7);
      repeat (2000) begin
        if (ingress_queue.size() < 3) random_step();
        @(posedge clk_core);
      end
      note($sformatf("block %0d, time %0d, %0d headers, %0d records", block, time_low(), accepted_total,
                     records_total));
    end
    ready_percent = 100;
    if (wrap) check_level1_pair();
    check_move_bucket();
    finish_run(200000);
  endtask

  // Tell whether the random mix used a flow index
  function automatic logic mixed_flow(int slice, int flow);
    foreach (random_keys[i]) begin
      logic [31:0] hash = key_hash(random_keys[i]);
      if (hash_slice(hash) == slice && int'(hash[8:0]) == flow) return 1'b1;
    end
    foreach (colliding_keys[i]) begin
      logic [31:0] hash = key_hash(colliding_keys[i]);
      if (hash_slice(hash) == slice && int'(hash[8:0]) == flow) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Open two flows of slice 0 whose level-1 buckets lie 32 apart, 8,192 us, and check that each
  // expires at its own deadline.
  task automatic check_level1_pair();
    int flows[2];
    int count = 0;
    longint bound[2];
    int timeouts[2] = '{300, 8492};
    for (int f = 100; count < 2; f++) begin
      if (!mixed_flow(0, f)) begin
        flows[count] = f;
        count++;
      end
    end
    note($sformatf("slice 0 flows %0d and %0d with timeouts 300 and 8492, level-1 buckets 32 apart", flows[0],
                   flows[1]));
    config_write(REG_CONTROL, 32'h3);
    for (int i = 0; i < 2; i++) begin
      config_write(REG_TIMEOUT, timeouts[i]);
      send(flow_beat(0, flows[i], 100));
    end
    drain_queue();
    for (int i = 0; i < 2; i++) bound[i] = model.flows[flows[i]].late_bound;
    for (int i = 0; i < 2; i++) begin
      // read the time now and then, so the stream never falls silent for the stall watchdog
      while (time_low() < bound[i] + 5) begin
        if (ingress_queue.size() == 0 && cycle - last_record_cycle > 20000) config_read(REG_TIME);
        @(posedge clk_core);
      end
      expect_closed(0, flows[i], $sformatf("timeout %0d", timeouts[i]));
      if (i == 0) expect_open(0, flows[1], "timeout 8492 at the deadline of timeout 300");
      note($sformatf("time %0d, the flow with timeout %0d has expired", time_low(), timeouts[i]));
    end
  endtask

  // Open a level-0 flow on every slice in each microsecond from 32 to 28 before the next level-1 move, with
  // timeout 30, so that one deadline of each slice lies in the level-0 bucket walked right after the move.
  // Each must close within half a turn of the wheel, which leaves room for a walk that lags time_now.
  task automatic check_move_bucket();
    longint move_time;
    int     flows[SLICES][5];
    for (int s = 0; s < SLICES; s++) begin
      int count = 0;
      for (int f = 300; count < 5; f++) begin
        if (!mixed_flow(s, f)) begin
          flows[s][count] = f;
          count++;
        end
      end
    end
    config_write(REG_TIMEOUT, 30);
    drain_queue();
    move_time = ((time_low() + 40) / 256 + 1) * 256;
    note($sformatf("level-0 flows due around the level-1 move at %0d", move_time));
    for (int k = 0; k < 5; k++) begin
      wait_time(move_time - 32 + k);
      for (int s = 0; s < SLICES; s++) send(flow_beat(s, flows[s][k], 100));
      drain_queue();
    end
    wait_time(move_time + 128);
    for (int k = 0; k < 5; k++) begin
      for (int s = 0; s < SLICES; s++) expect_closed(s, flows[s][k], "level-0 flow due at the level-1 move");
    end
  endtask

  // Check that every backlogged slice gets its turn at the merges
  function automatic void check_merge_turns(int window);
    int counts[SLICES];
    string text = "";
    foreach (counts[i]) counts[i] = 0;
    if (order_slices.size() < window) begin
      fail($sformatf("only %0d records after the backlog was released", order_slices.size()));
      return;
    end
    for (int i = 0; i < window; i++) counts[order_slices[i]]++;
    foreach (counts[i]) text = {text, $sformatf(" %0d", counts[i])};
    note($sformatf("records per slice in the first %0d after the release:%s", window, text));
    foreach (counts[i]) begin
      if (counts[i] < window / SLICES - 2 || counts[i] > window / SLICES + 2) begin
        fail($sformatf("slice %0d sent %0d of the first %0d records from a full backlog, expected %0d +- 2", i,
                       counts[i], window, window / SLICES));
      end
    end
  endfunction

  // Give one slice refill beats while it takes a pointer every cycle. With every other slice holding 256
  // pointers, all beats go to that slice, so its descriptors must return them in order with none missing.
  // Once it has used them up, every slice must hold 256 pointers again and take no more.
  task automatic check_refill_burst(int slice);
    note($sformatf("refill beats to slice %0d during a burst of its descriptors", slice));
    cycles(100);
    check_rings_full($sformatf("before the burst on slice %0d", slice));
    trace_slice = slice;
    trace_first = refill_serial;
    trace_next = refill_serial;
    trace_end = -1;
    refill_hold = 1'b1;
    // release a held backlog twice, the second time with the refill beats owed for both
    for (int round = 0; round < 2; round++) begin
      ready_force_low = 1'b1;
      for (int i = 0; i < 40; i++) send(packet::tcp(table4.key(slice, 300 + 40 * round + i)));
      while (cycle - last_accept_cycle < 200) @(posedge clk_core);
      if (round == 1) refill_hold = 1'b0;
      ready_force_low = 1'b0;
      drain_queue();
      wait_drained(4000);
    end
    cycles(200);
    trace_end = refill_serial;
    // use up the 256 pointers of the ring, so every traced one comes back
    note($sformatf("refill beats %0d to %0d went to slice %0d, using them up", trace_first, trace_end - 1, slice));
    for (int i = 0; i < 300; i++) send(packet::tcp(table4.key(slice, 100 + i)));
    drain_queue();
    wait_drained(4000);
    if (trace_next != trace_end) begin
      fail($sformatf("slice %0d returned refill beats %0d to %0d, expected up to %0d", slice, trace_first,
                     trace_next - 1, trace_end - 1));
    end
    trace_first = -1;
    cycles(100);
    check_rings_full($sformatf("after the burst on slice %0d", slice));
  endtask

  // With more pointers in the pool than the rings hold, every ring is full at rest and refill waits with
  // two beats in the distributor's pin buffer.
  function automatic void check_rings_full(string what);
    if (!(refill_valid && !refill_ready) || given_pointers.size() != SLICES * 256 + 2) begin
      fail($sformatf("%s: %0d pointers out and refill_ready %0d, expected %0d with every slice full", what,
                     given_pointers.size(), refill_ready, SLICES * 256 + 2));
    end
  endfunction

  // Reopen flows between a late walk's plan and its relink. Each flow waits in
  // bucket start+5 with a deadline of start+22, so the walk plans a relink to
  // start+22. Reopened in that gap with timeout 255 while the walk lags time_now,
  // the flow's new deadline lies 256 us or more ahead of the walk, so the relink
  // finds a level-1 bucket, neither the planned one nor the push register's, and
  // plans again. Appends to other even flows keep the bank busy, so the engine
  // waits 8 slots before each visit and each relink. Each flow then takes 27
  // headers of the stream when it plans twice, and a reopen 13 headers into a
  // flow's turn falls between its plan and its relink.
  task automatic check_replan();
    longint start_time;
    int     turn;
    note("flows reopened between a late walk's plan and its relink");
    config_write(REG_SIZE_LIMIT, 2000);
    config_write(REG_TIMEOUT, 5);
    drain_queue();
    wait_drained(20000);
    wait_quiet();
    start_time = time_low();
    for (int i = 0; i < 16; i++) send(flow_beat(1, 100 + 2 * i, 1500));
    drain_queue();
    wait_time(start_time + 2);
    config_write(REG_TIMEOUT, 20);
    for (int i = 0; i < 16; i++) send(flow_beat(1, 100 + 2 * i, 1000));
    drain_queue();

    // load the push register with timeout 255, then hold the slice's queue full over four ticks
    config_write(REG_TIMEOUT, 255);
    send(flow_beat(1, 300, 100));
    drain_queue();
    ready_force_low = 1'b1;
    for (int i = 0; i < 24; i++) send(packet::tcp(table4.key(1, 320 + i)));
    wait_time(start_time + 9);
    ready_force_low = 1'b0;

    // The first two flows of the list are walked before the stream arrives.
    for (int i = 0; i < 14 * 27; i++) begin
      turn = (i - 13) / 27;
      if (i >= 13 && (i - 13) % 27 == 0) begin
        send(flow_beat(1, 126 - 2 * turn, 1500));
      end else begin
        send(flow_beat(1, 400 + 2 * (i % 8), 10));
      end
    end
    drain_queue();
    for (int i = 0; i < 16; i++) expect_open(1, 100 + 2 * i, "reopened with timeout 255");
    flush_and_wait("reopened between plan and relink");
  endtask

  // Keep one even flow of a slice at full rate across the walk of a bucket whose even list starts
  // with a flow to relink and whose odd list holds 60 flows to expire. One odd header in the
  // stream frees the even bank for a slot, so the engine takes the relink's visit there, and the
  // relink then waits for the even bank. Meanwhile the walk of the odd list goes on, so the engine
  // has work and no insert waits: the full queue takes a header every slot until the stream ends.
  task automatic check_relink_wait(int slice);
    longint start_time;
    longint mark;
    note($sformatf("slice %0d: odd list walked while a relink waits for the hammered even bank", slice));
    config_write(REG_SIZE_LIMIT, 2000);
    config_write(REG_TIMEOUT, 5);
    drain_queue();
    wait_drained(20000);
    wait_quiet();
    start_time = time_low();
    send(flow_beat(slice, 100, 1500));
    for (int i = 0; i < 60; i++) send(flow_beat(slice, 201 + 2 * i, 100));
    drain_queue();
    wait_time(start_time + 2);
    config_write(REG_TIMEOUT, 20);
    send(flow_beat(slice, 100, 1000));
    drain_queue();
    wait_time(start_time + 4);

    // hammer flow 400 from the tick before the walk
    mark = last_tick_cycle;
    while (last_tick_cycle == mark) begin
      if (ingress_queue.size() < 4) send(flow_beat(slice, 400, 10));
      @(posedge clk_core);
    end
    for (int i = 0; i < 20; i++) begin
      if (ingress_queue.size() < 4) send(flow_beat(slice, 400, 10));
      @(posedge clk_core);
    end
    send(flow_beat(slice, 401, 10));
    gap_watch = 1'b1;
    accept_gap_worst = 0;
    for (int i = 0; i < 55; i++) begin
      if (ingress_queue.size() < 4) send(flow_beat(slice, 400, 10));
      @(posedge clk_core);
    end
    drain_queue(2);
    gap_watch = 1'b0;
    note($sformatf("widest gap between accepted headers %0d cycles", accept_gap_worst));
    if (accept_gap_worst > 2) begin
      fail($sformatf("slice %0d: a header waited %0d cycles while the odd list had flows to expire", slice,
                     accept_gap_worst));
    end
    flush_and_wait("relink wait");
  endtask

  // Run the design review cases
  task automatic run_directed();
    longint start_time;
    longint first_accept;
    longint flushes_before;
    max_cycles = 250000;
    startup(4096);

    note("back-to-back bypass packets");
    for (int i = 0; i < 64; i++) send(packet::tcp(table4.key(i % SLICES, 200 + i)));
    while (ingress_queue.size() == 64) @(posedge clk_core);
    first_accept = last_accept_cycle;
    drain_queue();
    if (last_accept_cycle - first_accept > 66) begin
      fail($sformatf("64 bypass headers took %0d cycles to enter", last_accept_cycle - first_accept + 1));
    end
    wait_drained(2000);
    note($sformatf("64 bypass headers entered in %0d cycles and left in %0d", last_accept_cycle - first_accept + 1,
                   bypass_last_cycle - bypass_first_cycle + 1));
    if (bypass_last_cycle - bypass_first_cycle > 70) begin
      fail($sformatf("64 bypass records took %0d cycles to leave", bypass_last_cycle - bypass_first_cycle + 1));
    end

    note("a backlog on every slice, released at once");
    ready_force_low = 1'b1;
    for (int i = 0; i < 24 * SLICES; i++) send(packet::tcp(table4.key(i % SLICES, 260 + i / SLICES)));
    while (cycle - last_accept_cycle < 200) @(posedge clk_core);
    order_slices.delete();
    order_enable = 1'b1;
    ready_force_low = 1'b0;
    drain_queue();
    wait_drained(4000);
    order_enable = 1'b0;
    check_merge_turns(64);

    note("interleaved flows with handles 0x10, 0x11, 0x12");
    send(flow_beat(2, 8, 100), 1'b0, 24'h10);
    send(flow_beat(2, 9, 100), 1'b0, 24'h11);
    send(flow_beat(2, 8, 100), 1'b0, 24'h12);
    send(flow_beat(3, 8, 100, 0), 1'b0, 24'h20);
    send(flow_beat(3, 8, 100, 1), 1'b0, 24'h21);
    send(flow_beat(3, 8, 100, 0), 1'b0, 24'h22);
    flush_and_wait("interleaved flows");

    note("relink into the push bucket, reopen near the old deadline");
    config_write(REG_SIZE_LIMIT, 2000);
    config_write(REG_TIMEOUT, 20);
    drain_queue();
    wait_quiet();
    start_time = time_low();
    send(flow_beat(2, 40, 1500));
    send(flow_beat(2, 42, 1500));
    wait_time(start_time + 10);
    send(flow_beat(2, 40, 1000));
    wait_time(start_time + 19);
    send(flow_beat(2, 42, 1000));
    while (cycle - last_tick_cycle < 850) @(posedge clk_core);
    config_write(REG_TIMEOUT, 10);
    for (int i = 0; i < 100; i++) begin
      send(flow_beat(2, 100 + i, 100));
      if (i < 50) send(flow_beat(2, 40, 10));
      send_idle(1);
    end
    drain_queue();
    wait_drained(60000);
    if (!model.drained()) begin
      fail("relinked flows did not expire");
      model.report_open(8);
    end

    note("one even flow at full rate while others expire and a flush runs");
    config_write(REG_SIZE_LIMIT, 65535);
    config_write(REG_TIMEOUT, 5);
    drain_queue();
    start_time = time_low();
    for (int i = 0; i < 100; i++) begin
      send(flow_beat(3, 200 + i, 100));
      drain_queue(4);
    end
    drain_queue();
    flushes_before = 0;
    for (int i = 0; i < 14000; i++) begin
      if (ingress_queue.size() < 4) begin
        send(flow_beat(3, 400, 10));
      end
      if (i == 9000) begin
        for (int f = 0; f < 100; f++) begin
          if (model.flows[3*FLOWS+200+f].state.open || model.flows[3*FLOWS+200+f].pending.size() != 0) begin
            fail($sformatf("slice 3 flow %0d did not expire under a hammered flow", 200 + f));
          end
        end
        flushes_before = model.closes_sent[REASON_FLUSH];
        config_write(REG_CONTROL, 32'h7);
      end
      @(posedge clk_core);
    end
    if (model.closes_sent[REASON_FLUSH] == flushes_before) fail("the flush did not close the hammered flow");

    note("closed flows of slice 0 unlinked while one even flow is hammered");
    config_write(REG_SIZE_LIMIT, 1000);
    config_write(REG_TIMEOUT, 5);
    drain_queue();
    wait_drained(20000);
    wait_quiet();
    start_time = time_low();
    // close even flows at the limit, so they stay linked until their bucket is walked
    for (int i = 0; i < 16; i++) begin
      send(flow_beat(0, 100 + 2 * i, 600));
      send(flow_beat(0, 100 + 2 * i, 400));
    end
    // hammer one even flow through that walk, so its inserts come from the last-flow register
    while (time_low() < start_time + 8) begin
      if (ingress_queue.size() < 4) send(flow_beat(0, 400, 10));
      @(posedge clk_core);
    end
    drain_queue();
    // reopen the unlinked flows and check that each expires
    start_time = time_low();
    for (int i = 0; i < 16; i++) send(flow_beat(0, 100 + 2 * i, 100));
    drain_queue();
    wait_time(start_time + 9);
    for (int i = 0; i < 16; i++) expect_closed(0, 100 + 2 * i, "reopened after its unlink");
    wait_drained(20000);

    check_replan();
    for (int s = 0; s < SLICES; s++) check_refill_burst(s);
    check_relink_wait(4);
    finish_run(40000);
  endtask

  initial begin
    model = new();
    table4 = new(1'b0, 32'h0000_0011);
    table6 = new(1'b1, 32'h0000_0021);
    void'($urandom(seed));
    $display("[%0t] %s: seed %0d, core period %0.3f ns, reference period %0d ps", $time, test_name, seed,
             period_ns, ref_ps);
    case (test_name)
      "workload": run_workload();
      "single_slice": run_single_slice();
      "latency": run_latency();
      "power": run_power();
      "close_rules": run_close_rules();
      "config": run_config();
      "backpressure": run_backpressure();
      "timer_backlog": run_timer_backlog();
      "resets": run_resets();
      "random": run_random(1'b0);
      "wrap": run_random(1'b1);
      "directed": run_directed();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_now();
      end
    endcase
  end

endmodule
