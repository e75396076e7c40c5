// Refill distributor
module lro_top_refill #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              all_init_done,

  input  logic [63:0]       refill_data,
  input  logic              refill_valid,
  output logic              refill_ready,

  input  logic [SLICES-1:0] path_ready,
  output logic [SLICES-1:0] send,
  output logic [63:0]       send_data,
  output logic [SLICES-1:0] pending,

  input  logic              return_valid,
  input  logic [2:0]        return_slice
);

  // A ring holds 256 pointers. A slice whose count has reached that gets no more, so no beat
  // ever waits in a spine path in front of a full ring and keeps that slice's clock running.
  localparam logic [8:0] RING_SIZE = 9'd256;

  logic              head_valid;
  logic [63:0]       head_data;
  logic              spare_valid;
  logic              spare_valid_next;
  logic [63:0]       spare_data;
  logic              accept;
  logic              move;
  logic [8:0]        count [SLICES];
  logic [SLICES-1:0] eligible;
  logic [SLICES-1:0] lowest;
  logic              refill_enable;
  logic              ready_q;
  logic              refill_clk;

  // buffer two beats at the pins
  assign accept = refill_valid && refill_ready;
  assign move = head_valid && eligible != '0;

  // Gate the distributor while it can neither accept, send nor count a return. The enable leaves
  // out refill_valid, which arrives too late for a gate near the clock root, and takes the
  // registered refill_ready in its place.
  assign refill_enable = !rst_n || refill_ready || move || return_valid || (all_init_done && !spare_valid);

  lro_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_enable),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || move) begin
      head_valid <= spare_valid || accept;
    end
  end

  always_ff @(posedge refill_clk) begin
    if ((!head_valid || move) && (spare_valid || accept)) begin
      head_data <= spare_valid ? spare_data : refill_data;
    end
  end

  assign spare_valid_next = head_valid && !move && (spare_valid || accept);

  always_ff @(posedge refill_clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge refill_clk) begin
    if (accept && head_valid && !move) begin
      spare_data <= refill_data;
    end
  end

  always_ff @(posedge refill_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= all_init_done && !spare_valid_next;
    end
  end

  // The synchronized reset clears at once, while the register clears at the next edge.
  assign refill_ready = ready_q && rst_n;

  // find the slices that can take a beat
  for (genvar s = 0; s < SLICES; s++) begin : g_eligible
    assign eligible[s] = path_ready[s] && count[s] < RING_SIZE;
  end

  // lowest count wins, ties to the lowest slice
  always_comb begin
    lowest = eligible;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < SLICES; t++) begin
        if (t > s) begin
          if (count[s] <= count[t]) begin
            lowest[t] = lowest[t] && !eligible[s];
          end else begin
            lowest[s] = lowest[s] && !eligible[t];
          end
        end
      end
    end
  end

  assign send = head_valid ? lowest : '0;
  assign send_data = head_data;
  assign pending = head_valid ? eligible : '0;

  // count the pointers each slice holds
  for (genvar s = 0; s < SLICES; s++) begin : g_count
    logic returned;

    assign returned = return_valid && return_slice == 3'(s);

    always_ff @(posedge refill_clk) begin
      if (!rst_n) begin
        count[s] <= 9'd0;
      end else if (send[s] != returned) begin
        count[s] <= send[s] ? count[s] + 9'd1 : count[s] - 9'd1;
      end
    end
  end

endmodule
