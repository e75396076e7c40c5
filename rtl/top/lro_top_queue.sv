// Four-entry steering queue
module lro_top_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full_next,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entry [4];
  logic [3:0]       write_select;
  logic [3:0]       read_select;
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic             read_take;

  assign read_valid = count != 3'd0;
  assign read_take = read_valid && read_ready;

  // one-hot pointers keep the read a plain AND-OR
  always_comb begin
    read_data = '0;
    for (int k = 0; k < 4; k++) begin
      read_data = read_data | ({WIDTH{read_select[k]}} & entry[k]);
    end
  end

  // The writer checks full_next a cycle ahead and never writes a full queue.
  assign count_next = count + {2'd0, write_valid} - {2'd0, read_take};
  assign full_next = count_next == 3'd4;

  // write the entries
  for (genvar k = 0; k < 4; k++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_valid && write_select[k]) begin
        entry[k] <= write_data;
      end
    end
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 4'b0001;
      read_select <= 4'b0001;
      count <= 3'd0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[2:0], write_select[3]};
      end
      if (read_take) begin
        read_select <= {read_select[2:0], read_select[3]};
      end
      count <= count_next;
    end
  end

endmodule
