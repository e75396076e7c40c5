// Microsecond time base
module lro_top_time
  import lro_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 toggle,
  input  logic                 write,
  input  logic [TIME_BITS-1:0] write_value,
  output logic [TIME_BITS-1:0] count,
  output logic                 event_early,
  output logic [TIME_BITS-1:0] time_now,
  output logic                 time_tick,
  output logic                 time_event
);

  logic toggle_synced;
  logic toggle_seen;
  logic tick;
  logic ticked;
  logic count_enable;
  logic count_clk;

  // bring the tick toggle across
  lro_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (toggle),
    .data_out (toggle_synced)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign tick = toggle_synced != toggle_seen;

  // gate all but the synchronizer between ticks and writes
  assign count_enable = !rst_n || tick || write || ticked || event_early || time_tick || time_event;

  lro_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // count microseconds, a write takes precedence over a tick
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
      ticked <= 1'b0;
      event_early <= 1'b0;
    end else begin
      if (write) begin
        count <= write_value;
      end else if (tick) begin
        count <= count + 1'b1;
      end
      ticked <= tick && !write;
      event_early <= tick || write;
    end
  end

  // register the time for the slices
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      time_now <= '0;
      time_tick <= 1'b0;
      time_event <= 1'b0;
    end else begin
      time_now <= count;
      time_tick <= ticked;
      time_event <= event_early;
    end
  end

endmodule
