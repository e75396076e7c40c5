// Lovebird-LRO top level
module lro_top
  import lro_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic         clk_core,
  input  logic         clk_ref,
  input  logic         rst_core_n,
  input  logic         rst_ref_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [511:0] ingress_tdata,
  input  logic [63:0]  ingress_tkeep,
  input  logic [23:0]  ingress_tuser,
  input  logic         ingress_tvalid,
  output logic         ingress_tready,

  output logic [127:0] descriptor_data,
  output logic         descriptor_valid,
  input  logic         descriptor_ready,

  input  logic [63:0]  refill_data,
  input  logic         refill_valid,
  output logic         refill_ready
);

  localparam int PAIRS = (SLICES + 1) / 2;
  localparam int GROUPS = (PAIRS + 1) / 2;

  logic                          core_reset_n;
  logic                          ref_reset_n;

  // time base
  logic                          tick_toggle;
  logic [TIME_BITS-1:0]          time_count;
  logic                          time_event_early;
  logic [TIME_BITS-1:0]          time_now;
  logic                          time_tick;
  logic                          time_event;
  logic                          time_write;
  logic [TIME_BITS-1:0]          time_value;

  // front end and configuration
  logic                          all_init_done;
  logic [7:0]                    queue_full_next;
  logic                          response_full_next;
  logic                          engine_enable;
  logic                          rtp_enable;
  logic [15:0]                   size_limit;
  logic [TIMEOUT_BITS-1:0]       timeout;
  logic [7:0]                    issue_queues;
  logic                          issue_header;
  logic                          issue_configuration;
  logic [INSERT_WIDTH-1:0]       insert_record;
  logic                          configuration_complete;
  logic [7:0]                    opcode;
  logic [11:0]                   address;
  logic [15:0]                   write_data;
  logic [15:0]                   tag;
  logic                          response_valid;
  logic                          response_ready;
  logic [RECORD_WIDTH-1:0]       response_data;

  // refill
  logic [SLICES-1:0]             refill_path_ready;
  logic [SLICES-1:0]             refill_send;
  logic [63:0]                   refill_send_data;
  logic [SLICES-1:0]             refill_pending;

  // slices
  logic [SLICES-1:0]             status_busy;
  logic [SLICES-1:0]             status_init_done;
  logic [SLICES-1:0]             slice_descriptor_valid;
  logic [SLICES-1:0]             slice_descriptor_ready;
  logic [RECORD_WIDTH-1:0]       slice_descriptor_data [SLICES];

  // merge tree
  logic [PAIRS-1:0]              pair_valid;
  logic [PAIRS-1:0]              pair_ready;
  logic [RECORD_WIDTH-1:0]       pair_data [PAIRS];
  logic [GROUPS:0]               egress_valid;
  logic [GROUPS:0]               egress_ready;
  logic [GROUPS:0][RECORD_WIDTH-1:0] egress_data;
  logic                          egress_event;
  logic [15:0]                   egress_fields;
  logic                          pointer_returned;

  // coarse clock gates
  logic                          config_enable;
  logic                          config_clock;
  logic                          egress_enable;
  logic                          egress_clock;

  assign scan_out = 4'd0;

  // synchronize the resets
  lro_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  lro_reset_sync u_ref_reset (
    .clk        (clk_ref),
    .rst_n      (rst_ref_n),
    .test_mode  (test_mode),
    .rst_sync_n (ref_reset_n)
  );

  // keep the time base
  lro_top_divider u_divider (
    .clk    (clk_ref),
    .rst_n  (ref_reset_n),
    .toggle (tick_toggle)
  );

  lro_top_time u_time (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .toggle      (tick_toggle),
    .write       (time_write),
    .write_value (time_value),
    .count       (time_count),
    .event_early (time_event_early),
    .time_now    (time_now),
    .time_tick   (time_tick),
    .time_event  (time_event)
  );

  // Gate the configuration registers and counters. Every change to them comes from an issued
  // header or configuration packet, an egress transfer or a pending response.
  assign config_enable = !core_reset_n
                      || !all_init_done
                      || issue_header
                      || issue_configuration
                      || egress_event
                      || response_valid;

  lro_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  // wait for every slice to finish its sweep
  always_ff @(posedge config_clock) begin
    if (!core_reset_n) begin
      all_init_done <= 1'b0;
    end else begin
      all_init_done <= &status_init_done;
    end
  end

  // parse and hash the headers
  lro_top_front #(
    .SLICES (SLICES)
  ) u_front (
    .clk                    (clk_core),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .ingress_tdata          (ingress_tdata),
    .ingress_tkeep          (ingress_tkeep),
    .ingress_tuser          (ingress_tuser),
    .ingress_tvalid         (ingress_tvalid),
    .ingress_tready         (ingress_tready),
    .all_init_done          (all_init_done),
    .queue_full_next        (queue_full_next),
    .response_full_next     (response_full_next),
    .engine_enable          (engine_enable),
    .rtp_enable             (rtp_enable),
    .size_limit             (size_limit),
    .timeout                (timeout),
    .issue_queues           (issue_queues),
    .issue_header           (issue_header),
    .issue_configuration    (issue_configuration),
    .insert_record          (insert_record),
    .configuration_complete (configuration_complete),
    .opcode                 (opcode),
    .address                (address),
    .write_data             (write_data),
    .tag                    (tag)
  );

  // hold the configuration
  lro_top_config u_config (
    .clk                    (config_clock),
    .rst_n                  (core_reset_n),
    .issue_header           (issue_header),
    .issue_configuration    (issue_configuration),
    .configuration_complete (configuration_complete),
    .opcode                 (opcode),
    .address                (address),
    .write_data             (write_data),
    .tag                    (tag),
    .engine_enable          (engine_enable),
    .rtp_enable             (rtp_enable),
    .size_limit             (size_limit),
    .timeout                (timeout),
    .time_count             (time_count),
    .time_write             (time_write),
    .time_value             (time_value),
    .egress_valid           (egress_event),
    .egress_fields          (egress_fields),
    .response_valid         (response_valid),
    .response_ready         (response_ready),
    .response_data          (response_data),
    .response_full_next     (response_full_next)
  );

  // refill distributor, every descriptor but a handle record carries a pointer
  assign pointer_returned = egress_event && !egress_fields[RECORD_TYPE] && egress_fields[RECORD_REASON_LSB +: 3] != REASON_HANDLES;

  lro_top_refill #(
    .SLICES (SLICES)
  ) u_refill (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .all_init_done (all_init_done),
    .refill_data   (refill_data),
    .refill_valid  (refill_valid),
    .refill_ready  (refill_ready),
    .path_ready    (refill_path_ready),
    .send          (refill_send),
    .send_data     (refill_send_data),
    .pending       (refill_pending),
    .return_valid  (pointer_returned),
    .return_slice  (egress_fields[RECORD_SLICE_LSB +: 3])
  );

  // slices and their spine paths
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic                    queue_valid;
    logic                    queue_ready;
    logic [INSERT_WIDTH-1:0] queue_data;
    logic                    spine_insert_valid;
    logic                    spine_insert_ready;
    logic [INSERT_WIDTH-1:0] spine_insert_data;
    logic                    spine_refill_valid;
    logic                    spine_refill_ready;
    logic [63:0]             spine_refill_data;
    logic                    enable;
    logic                    slice_clock;
    logic                    spine_enable;
    logic                    spine_clock;
    logic [1:0]              slice_scan_out;

    // gate the queue and both spine paths of the slice
    assign spine_enable = !core_reset_n
                       || issue_queues[i]
                       || queue_valid
                       || spine_insert_valid
                       || refill_pending[i]
                       || spine_refill_valid;

    lro_clock_gate u_spine_gate (
      .clk         (clk_core),
      .enable      (spine_enable),
      .test_enable (scan_en),
      .gated_clk   (spine_clock)
    );

    // queue behind the steering
    lro_top_queue #(
      .WIDTH (INSERT_WIDTH)
    ) u_queue (
      .clk         (spine_clock),
      .rst_n       (core_reset_n),
      .write_valid (issue_queues[i]),
      .write_data  (insert_record),
      .full_next   (queue_full_next[i]),
      .read_valid  (queue_valid),
      .read_ready  (queue_ready),
      .read_data   (queue_data)
    );

    // register the spine paths
    lro_skid #(
      .WIDTH (INSERT_WIDTH)
    ) u_insert_spine (
      .clk       (spine_clock),
      .rst_n     (core_reset_n),
      .in_valid  (queue_valid),
      .in_ready  (queue_ready),
      .in_data   (queue_data),
      .out_valid (spine_insert_valid),
      .out_ready (spine_insert_ready),
      .out_data  (spine_insert_data)
    );

    lro_skid #(
      .WIDTH (64)
    ) u_refill_spine (
      .clk       (spine_clock),
      .rst_n     (core_reset_n),
      .in_valid  (refill_send[i]),
      .in_ready  (refill_path_ready[i]),
      .in_data   (refill_send_data),
      .out_valid (spine_refill_valid),
      .out_ready (spine_refill_ready),
      .out_data  (spine_refill_data)
    );

    // Every event term holds the gate open both in the cycle before the slice pin and in the cycle
    // at the pin, so a gated slice always gets the edge that captures the event.
    assign enable = !core_reset_n
                 || !status_init_done[i]
                 || status_busy[i]
                 || queue_valid
                 || spine_insert_valid
                 || refill_pending[i]
                 || spine_refill_valid
                 || time_event_early
                 || time_event;

    lro_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    lro_slice u_slice (
      .clk_core         (slice_clock),
      .rst_core_n       (core_reset_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (2'd0),
      .scan_out         (slice_scan_out),
      .config_slice_id  (3'(i)),
      .time_now         (time_now),
      .time_tick        (time_tick),
      .insert_valid     (spine_insert_valid),
      .insert_ready     (spine_insert_ready),
      .insert_data      (spine_insert_data),
      .refill_valid     (spine_refill_valid),
      .refill_ready     (spine_refill_ready),
      .refill_data      (spine_refill_data),
      .descriptor_valid (slice_descriptor_valid[i]),
      .descriptor_ready (slice_descriptor_ready[i]),
      .descriptor_data  (slice_descriptor_data[i]),
      .status_busy      (status_busy[i]),
      .status_init_done (status_init_done[i])
    );
  end

  for (genvar i = SLICES; i < 8; i++) begin : g_absent
    assign queue_full_next[i] = 1'b0;
  end

  // merge pairs of slices, slice i with slice i + PAIRS across the spine
  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    localparam int INPUTS = j + PAIRS < SLICES ? 2 : 1;

    logic [INPUTS-1:0]                   valid;
    logic [INPUTS-1:0]                   ready;
    logic [INPUTS-1:0][RECORD_WIDTH-1:0] data;
    logic                                merge_enable;
    logic                                merge_clock;

    assign valid[0] = slice_descriptor_valid[j];
    assign data[0] = slice_descriptor_data[j];
    assign slice_descriptor_ready[j] = ready[0];

    if (INPUTS == 2) begin : g_second
      assign valid[1] = slice_descriptor_valid[j + PAIRS];
      assign data[1] = slice_descriptor_data[j + PAIRS];
      assign slice_descriptor_ready[j + PAIRS] = ready[1];
    end

    // run the stage while a record arrives or waits in it
    assign merge_enable = !core_reset_n || valid != '0 || pair_valid[j];

    lro_clock_gate u_merge_gate (
      .clk         (clk_core),
      .enable      (merge_enable),
      .test_enable (scan_en),
      .gated_clk   (merge_clock)
    );

    lro_top_merge #(
      .INPUTS (INPUTS),
      .WIDTH  (RECORD_WIDTH)
    ) u_merge (
      .clk       (merge_clock),
      .rst_n     (core_reset_n),
      .in_valid  (valid),
      .in_ready  (ready),
      .in_data   (data),
      .out_valid (pair_valid[j]),
      .out_ready (pair_ready[j]),
      .out_data  (pair_data[j])
    );
  end

  // merge pairs of pairs
  for (genvar k = 0; k < GROUPS; k++) begin : g_group
    localparam int INPUTS = k + GROUPS < PAIRS ? 2 : 1;

    logic [INPUTS-1:0]                   valid;
    logic [INPUTS-1:0]                   ready;
    logic [INPUTS-1:0][RECORD_WIDTH-1:0] data;
    logic                                merge_enable;
    logic                                merge_clock;

    assign valid[0] = pair_valid[k];
    assign data[0] = pair_data[k];
    assign pair_ready[k] = ready[0];

    if (INPUTS == 2) begin : g_second
      assign valid[1] = pair_valid[k + GROUPS];
      assign data[1] = pair_data[k + GROUPS];
      assign pair_ready[k + GROUPS] = ready[1];
    end

    // run the stage while a record arrives or waits in it
    assign merge_enable = !core_reset_n || valid != '0 || egress_valid[k];

    lro_clock_gate u_merge_gate (
      .clk         (clk_core),
      .enable      (merge_enable),
      .test_enable (scan_en),
      .gated_clk   (merge_clock)
    );

    lro_top_merge #(
      .INPUTS (INPUTS),
      .WIDTH  (RECORD_WIDTH)
    ) u_merge (
      .clk       (merge_clock),
      .rst_n     (core_reset_n),
      .in_valid  (valid),
      .in_ready  (ready),
      .in_data   (data),
      .out_valid (egress_valid[k]),
      .out_ready (egress_ready[k]),
      .out_data  (egress_data[k])
    );
  end

  // egress register, with the responses as the last input
  assign egress_valid[GROUPS] = response_valid;
  assign egress_data[GROUPS] = response_data;
  assign response_ready = egress_ready[GROUPS];

  // The egress gate runs while descriptor_valid is high and leaves out descriptor_ready, which
  // arrives too late for a gate near the clock root.
  assign egress_enable = !core_reset_n || egress_valid != '0 || descriptor_valid || egress_event;

  lro_clock_gate u_egress_gate (
    .clk         (clk_core),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clock)
  );

  // descriptor_ready drives the egress load enable unregistered, so egress runs at full rate.
  lro_top_merge #(
    .INPUTS (GROUPS + 1),
    .WIDTH  (RECORD_WIDTH)
  ) u_egress (
    .clk       (egress_clock),
    .rst_n     (core_reset_n),
    .in_valid  (egress_valid),
    .in_ready  (egress_ready),
    .in_data   (egress_data),
    .out_valid (descriptor_valid),
    .out_ready (descriptor_ready),
    .out_data  (descriptor_data)
  );

  // Note each transfer for the counters and pointer counts. The fields load only on gated edges,
  // which include every transfer, and are read only with egress_event.
  always_ff @(posedge egress_clock) begin
    if (!core_reset_n) begin
      egress_event <= 1'b0;
    end else begin
      egress_event <= descriptor_valid && descriptor_ready;
    end
  end

  always_ff @(posedge egress_clock) begin
    egress_fields <= descriptor_data[15:0];
  end

endmodule
