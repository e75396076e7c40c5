// Descriptor queue and handle pack
module lro_slice_queue
  import lro_pkg::*;
  import lro_slice_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [2:0]    slice_id,

  input  logic          insert_event,
  input  queue_entry_t  first_entry,
  input  logic          first_valid,
  input  queue_entry_t  second_entry,
  input  logic          second_valid,
  input  logic          pack_add,
  input  handle_entry_t pack_entry,
  input  logic          pack_flush,

  input  logic          close_valid,
  input  queue_entry_t  close_entry,

  output logic [5:0]    main_free,
  output logic [4:0]    handle_free,
  output logic [1:0]    pack_count,
  output logic [8:0]    pack_flow_first,
  output logic [8:0]    pack_flow_second,

  input  logic          pointer_valid,
  input  logic [63:0]   pointer,
  output logic          pointer_take,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic          busy
);

  localparam int DEPTH = 16;
  localparam int HANDLE_DEPTH = 8;

  // storage
  queue_entry_t  entries [DEPTH];
  logic [3:0]    write_index;
  logic [3:0]    read_index;
  logic [4:0]    count;
  handle_set_t   handle_sets [HANDLE_DEPTH];
  logic [2:0]    handle_write_index;
  logic [2:0]    handle_read_index;
  logic [3:0]    handle_count;

  // records held one cycle, written on the edge after the flow write
  logic          spill_valid;
  queue_entry_t  spill_entry;
  logic          held_valid;
  queue_entry_t  held_entry;

  // handle pack
  logic [1:0]    pack_count_q;
  handle_entry_t pack_first;
  handle_entry_t pack_second;

  assign pack_count = pack_count_q;
  assign pack_flow_first = pack_first.flow;
  assign pack_flow_second = pack_second.flow;

  // free space, counting records already promised
  assign main_free = 6'(DEPTH) - {1'b0, count} - {5'd0, spill_valid} - {5'd0, held_valid};
  assign handle_free = 5'(HANDLE_DEPTH) - {1'b0, handle_count} - {4'd0, held_valid};

  // pack contents as a handle record
  handle_set_t insert_set;
  handle_set_t pack_set;

  always_comb begin
    pack_set.first = (pack_count_q != 2'd0) ? pack_first : '0;
    pack_set.second = (pack_count_q == 2'd2) ? pack_second : '0;
    pack_set.third = '0;
    pack_set.count = pack_count_q;

    insert_set = pack_set;
    insert_set.count = pack_count_q + {1'b0, pack_add};
    if (pack_add) begin
      case (pack_count_q)
        2'd0: insert_set.first = pack_entry;
        2'd1: insert_set.second = pack_entry;
        default: insert_set.third = pack_entry;
      endcase
    end
  end

  // held engine close
  logic held_in_pack;

  assign held_in_pack = held_valid && (((pack_count_q != 2'd0) && (pack_first.flow == held_entry.flow)) || ((pack_count_q == 2'd2) && (pack_second.flow == held_entry.flow)));

  // output side
  queue_entry_t head;
  handle_set_t  head_set;
  logic         head_valid;
  logic         handles_sent;
  logic         need_handles;
  logic         fire;
  logic         pop_main;
  logic         pop_handle;

  assign head = entries[read_index];
  assign head_set = handle_sets[handle_read_index];
  assign head_valid = count != 5'd0;
  assign need_handles = (head.kind != KIND_DESCRIPTOR) && !handles_sent;
  assign out_valid = head_valid && (need_handles || pointer_valid);
  assign fire = out_valid && out_ready;
  // No record is written with kind 3, so bit 1 alone marks a handle record.
  assign pop_main = fire && (!need_handles || head.kind[1]);
  assign pop_handle = fire && need_handles;
  assign pointer_take = fire && !need_handles;

  always_comb begin
    out_data = '0;
    if (need_handles) begin
      out_data[HANDLES_ENTRY0_LSB +: HANDLES_ENTRY_BITS] = head_set.first;
      out_data[HANDLES_ENTRY1_LSB +: HANDLES_ENTRY_BITS] = head_set.second;
      out_data[HANDLES_ENTRY2_LSB +: HANDLES_ENTRY_BITS] = head_set.third;
      out_data[HANDLES_COUNT_LSB +: 2] = head_set.count;
      out_data[RECORD_REASON_LSB +: 3] = REASON_HANDLES;
    end else begin
      out_data[RECORD_POINTER_LSB +: 64] = pointer;
      out_data[RECORD_HANDLE_LSB +: 24] = head.handle;
      out_data[RECORD_BYTES_LSB +: 16] = head.bytes;
      out_data[RECORD_SEGMENTS_LSB +: 8] = head.segments;
      out_data[RECORD_FLOW_LSB +: 9] = head.flow;
      out_data[RECORD_REASON_LSB +: 3] = head.reason;
    end
    out_data[RECORD_SLICE_LSB +: 3] = slice_id;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handles_sent <= 1'b0;
    end else if (fire) begin
      handles_sent <= need_handles && !head.kind[1];
    end
  end

  // write ports
  logic [3:0]   write_index_next;
  logic [2:0]   handle_write_index_next;
  logic [1:0]   main_writes;
  logic         handle_write;
  queue_entry_t held_record;

  always_comb begin
    held_record = held_entry;
    held_record.kind = held_in_pack ? KIND_AFTER_HANDLES : KIND_DESCRIPTOR;
  end

  always_ff @(posedge clk) begin
    if (insert_event && first_valid) begin
      entries[write_index] <= first_entry;
    end
    if (spill_valid) begin
      entries[write_index] <= spill_entry;
    end
    if (held_valid) begin
      entries[spill_valid ? write_index + 4'd1 : write_index] <= held_record;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_event && pack_flush) begin
      handle_sets[handle_write_index] <= insert_set;
    end
    if (held_in_pack) begin
      handle_sets[handle_write_index] <= pack_set;
    end
  end

  assign main_writes = {1'b0, insert_event && first_valid} + {1'b0, spill_valid} + {1'b0, held_valid};
  assign handle_write = (insert_event && pack_flush) || held_in_pack;
  assign write_index_next = write_index + {2'd0, main_writes};
  assign handle_write_index_next = handle_write_index + {2'd0, handle_write};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      handle_write_index <= '0;
      handle_read_index <= '0;
      handle_count <= '0;
    end else begin
      write_index <= write_index_next;
      read_index <= read_index + {3'd0, pop_main};
      count <= count + {3'd0, main_writes} - {4'd0, pop_main};
      handle_write_index <= handle_write_index_next;
      handle_read_index <= handle_read_index + {2'd0, pop_handle};
      handle_count <= handle_count + {3'd0, handle_write} - {3'd0, pop_handle};
    end
  end

  // pending records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      spill_valid <= insert_event && second_valid;
      held_valid <= close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_event) begin
      spill_entry <= second_entry;
    end
    if (close_valid) begin
      held_entry <= close_entry;
    end
  end

  // pack update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_count_q <= '0;
    end else if (held_in_pack) begin
      pack_count_q <= '0;
    end else if (insert_event && pack_flush) begin
      pack_count_q <= '0;
    end else if (insert_event && pack_add) begin
      pack_count_q <= pack_count_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_event && pack_add && !pack_flush) begin
      if (pack_count_q == 2'd0) begin
        pack_first <= pack_entry;
      end else begin
        pack_second <= pack_entry;
      end
    end
  end

  assign busy = (count != 5'd0) || spill_valid || held_valid;

  // Hold the checks until the first reset. Before it the synchronized reset
  // and every register are arbitrary. Only the checks read this flag.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // queue invariants
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      // flow writes and held records never meet on one edge
      assert (!(insert_event && (spill_valid || held_valid)));
      assert (count <= 5'(DEPTH));
      if (head_valid) begin
        assert (head.kind != 2'd3);
      end
      assert (handle_count <= 4'(HANDLE_DEPTH));
      if (pop_handle) begin
        assert (handle_count != 4'd0);
      end
      if (insert_event && pack_add && !pack_flush) begin
        assert (pack_count_q != 2'd2);
      end
    end
  end

endmodule
