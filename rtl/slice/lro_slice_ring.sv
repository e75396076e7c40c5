// Free buffer ring
module lro_slice_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [7:0]  init_address,

  input  logic        refill_valid,
  output logic        refill_ready,
  input  logic [63:0] refill_data,

  output logic        pointer_valid,
  output logic [63:0] pointer,
  input  logic        pointer_take,
  output logic        busy
);

  logic [7:0]  write_index;
  logic [7:0]  read_index;
  logic [8:0]  stored;
  logic        pending;
  logic [1:0]  held_count;
  logic [63:0] held_first;
  logic [63:0] held_second;
  logic        issue;
  logic        write;
  logic        ring_enable;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [63:0] ring_write_data;
  logic [63:0] ring_read_data;

  // Prefetch two deep and decide the read from registers alone, so that
  // taking a pointer never reaches the ring controls in the same cycle.
  assign pointer_valid = (held_count != 2'd0) || pending;
  assign pointer = (held_count != 2'd0) ? held_first : ring_read_data;
  assign issue = !init_active && (stored != 9'd0) && ({1'b0, held_count} + {2'd0, pending} < 3'd2);

  // refill takes the port when no prefetch needs it
  assign write = !init_active && !issue && refill_valid && (stored != 9'd256);
  assign refill_ready = write;

  always_comb begin
    if (init_active) begin
      ring_enable = 1'b1;
      ring_write = 1'b1;
      ring_address = init_address;
      ring_write_data = '0;
    end else begin
      ring_enable = issue || write;
      ring_write = write;
      ring_address = issue ? read_index : write_index;
      ring_write_data = refill_data;
    end
  end

  lro_ram_256x64 u_ring (
    .clk        (clk),
    .enable     (ring_enable),
    .write      (ring_write),
    .address    (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
      pending <= 1'b0;
    end else begin
      write_index <= write_index + {7'd0, write};
      read_index <= read_index + {7'd0, issue};
      stored <= stored + {8'd0, write} - {8'd0, issue};
      pending <= issue;
    end
  end

  // prefetched pointers, oldest first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + {1'b0, pending} - {1'b0, pointer_take};
    end
  end

  always_ff @(posedge clk) begin
    case (held_count)
      2'd0: begin
        if (pending && !pointer_take) begin
          held_first <= ring_read_data;
        end
      end
      2'd1: begin
        if (pending && pointer_take) begin
          held_first <= ring_read_data;
        end else if (pending) begin
          held_second <= ring_read_data;
        end
      end
      default: begin
        if (pointer_take) begin
          held_first <= held_second;
        end
      end
    endcase
  end

  // a prefetch still to issue is work, because it changes the ring on the next edge
  assign busy = pending || issue;

  // Hold the checks until the first reset. Before it the synchronized reset
  // and every register are arbitrary. Only the checks read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // prefetch invariants
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ({1'b0, held_count} + {2'd0, pending} <= 3'd2);
      if (pointer_take) begin
        assert (pointer_valid);
      end
    end
  end

endmodule
