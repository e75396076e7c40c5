// Ingress, parse and hash pipeline
module lro_top_front
  import lro_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [511:0]            ingress_tdata,
  input  logic [63:0]             ingress_tkeep,
  input  logic [23:0]             ingress_tuser,
  input  logic                    ingress_tvalid,
  output logic                    ingress_tready,

  input  logic                    all_init_done,
  input  logic [7:0]              queue_full_next,
  input  logic                    response_full_next,

  input  logic                    engine_enable,
  input  logic                    rtp_enable,
  input  logic [15:0]             size_limit,
  input  logic [TIMEOUT_BITS-1:0] timeout,

  output logic [7:0]              issue_queues,
  output logic                    issue_header,
  output logic                    issue_configuration,
  output logic [INSERT_WIDTH-1:0] insert_record,

  output logic                    configuration_complete,
  output logic [7:0]              opcode,
  output logic [11:0]             address,
  output logic [15:0]             write_data,
  output logic [15:0]             tag
);

  // RSS key and digest key, first byte in the top bits. The digest key has about one bit in four
  // set to keep its network small, and was picked so that any change within one address, one
  // port or the VLAN field, and any change of up to four bits, alters the digest.
  localparam logic [319:0] RSS_KEY = 320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
  localparam logic [351:0] DIGEST_KEY = 352'h12880a00888804047122300c08263046030e10027b144410a8019ac922017005481463140120a09181152240;
  localparam logic [3:0]   SLICE_COUNT = 4'(SLICES);

  // The flow index takes hash bits 8:0. A power-of-two slice count takes only the top bits of
  // the product, any other count needs all of bits 31:16.
  function automatic logic [31:0] rss_used(input int slices);
    logic [31:0] used;
    int          top;
    used = 32'h0000_01FF;
    top = 31;
    if ((slices & (slices - 1)) == 0) begin
      for (int w = slices; w > 1; w = w / 2) begin
        used[top] = 1'b1;
        top = top - 1;
      end
    end else begin
      used[31:16] = 16'hFFFF;
    end
    return used;
  endfunction

  localparam logic [31:0]  RSS_USED = rss_used(SLICES);

  // Small groups give shallow XOR trees on both sides of the parse register.
  localparam int           RSS_GROUPS = 12;
  localparam int           DIGEST_GROUPS = 16;

  logic                      advance;
  logic                      issue;
  logic                      pipeline_enable;
  logic                      pipeline_clk;

  // ingress register
  logic                      ingress_valid;
  logic [511:0]              ingress_data;
  logic [63:0]               ingress_keep;
  logic [23:0]               ingress_handle;

  // parse outputs
  logic [287:0]              tuple;
  logic [15:0]               extension;
  logic                      parsed_bypass;
  logic [15:0]               parsed_length;
  logic                      parsed_rtp_valid;
  logic [15:0]               parsed_rtp_sequence;
  logic                      parsed_configuration;
  logic                      parsed_complete;
  logic [7:0]                parsed_opcode;
  logic [11:0]               parsed_address;
  logic [15:0]               parsed_write_data;
  logic [15:0]               parsed_tag;
  logic [RSS_GROUPS-1:0][31:0] rss_partial;
  logic [DIGEST_GROUPS-1:0][31:0] digest_partial;

  // parse register
  logic                      parse_valid;
  logic                      parse_configuration;
  logic                      parse_complete;
  logic [7:0]                parse_opcode;
  logic [11:0]               parse_address;
  logic [15:0]               parse_write_data;
  logic [15:0]               parse_tag;
  logic                      parse_bypass;
  logic [15:0]               parse_length;
  logic [23:0]               parse_handle;
  logic                      parse_rtp_valid;
  logic [15:0]               parse_rtp_sequence;
  logic [RSS_GROUPS-1:0][31:0] parse_rss;
  logic [DIGEST_GROUPS-1:0][31:0] parse_digest;

  // hash outputs
  logic [31:0]               rss;
  logic [31:0]               digest;
  logic [2:0]                slice;
  logic                      flush;

  // hash register
  logic                      hash_valid;
  logic                      hash_configuration;
  logic                      hash_flush;
  logic [2:0]                hash_slice;
  logic                      hash_complete;
  logic [7:0]                hash_opcode;
  logic [11:0]               hash_address;
  logic [15:0]               hash_write_data;
  logic [15:0]               hash_tag;
  logic                      hash_bypass;
  logic [15:0]               hash_length;
  logic [23:0]               hash_handle;
  logic                      hash_rtp_valid;
  logic [15:0]               hash_rtp_sequence;
  logic [8:0]                hash_flow;
  logic [31:0]               hash_digest;

  // next content of the hash register
  logic                      next_valid;
  logic                      next_configuration;
  logic                      next_flush;
  logic [2:0]                next_slice;
  logic                      next_blocked;

  // capture the beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
    end else if (advance) begin
      ingress_valid <= ingress_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && ingress_tvalid) begin
      ingress_data <= ingress_tdata;
      ingress_keep <= ingress_tkeep;
      ingress_handle <= ingress_tuser;
    end
  end

  // Gate the parse and hash stages and the advance register. The ingress register stays on the
  // ungated clock, because ingress_tvalid arrives too late for a gate near the clock root, so a
  // header wakes these stages from ingress_valid one edge ahead of its parse edge.
  assign pipeline_enable = !rst_n || !advance || ingress_valid || parse_valid || hash_valid;

  lro_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // parse the headers
  lro_top_parse u_parse (
    .data                   (ingress_data),
    .keep                   (ingress_keep),
    .tuple                  (tuple),
    .extension              (extension),
    .bypass                 (parsed_bypass),
    .length                 (parsed_length),
    .rtp_valid              (parsed_rtp_valid),
    .rtp_sequence           (parsed_rtp_sequence),
    .configuration          (parsed_configuration),
    .configuration_complete (parsed_complete),
    .opcode                 (parsed_opcode),
    .address                (parsed_address),
    .write_data             (parsed_write_data),
    .tag                    (parsed_tag)
  );

  // start both hashes
  lro_top_toeplitz #(
    .INPUT_BITS (288),
    .KEY_BITS   (320),
    .KEY        (RSS_KEY),
    .GROUPS     (RSS_GROUPS),
    .USED       (RSS_USED)
  ) u_rss (
    .data    (tuple),
    .partial (rss_partial)
  );

  lro_top_toeplitz #(
    .INPUT_BITS (304),
    .KEY_BITS   (352),
    .KEY        (DIGEST_KEY),
    .GROUPS     (DIGEST_GROUPS)
  ) u_digest (
    .data    ({extension, tuple}),
    .partial (digest_partial)
  );

  // register the parse results
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
    end else if (advance) begin
      parse_valid <= ingress_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && ingress_valid) begin
      parse_configuration <= parsed_configuration;
      parse_complete <= parsed_complete;
      parse_opcode <= parsed_opcode;
      parse_address <= parsed_address;
      parse_write_data <= parsed_write_data;
      parse_tag <= parsed_tag;
      parse_bypass <= parsed_bypass;
      parse_length <= parsed_length;
      parse_handle <= ingress_handle;
      parse_rtp_valid <= parsed_rtp_valid;
      parse_rtp_sequence <= parsed_rtp_sequence;
      parse_rss <= rss_partial;
      parse_digest <= digest_partial;
    end
  end

  // finish both hashes
  always_comb begin
    rss = '0;
    for (int k = 0; k < RSS_GROUPS; k++) begin
      rss = rss ^ parse_rss[k];
    end
  end

  always_comb begin
    digest = '0;
    for (int k = 0; k < DIGEST_GROUPS; k++) begin
      digest = digest ^ parse_digest[k];
    end
  end

  // steer by the top half of the hash
  assign slice = 3'(({4'd0, rss[31:16]} * {16'd0, SLICE_COUNT}) >> 16);

  // find a flush command
  assign flush = parse_configuration && parse_complete && parse_opcode == 8'(OPCODE_WRITE) && parse_address == REG_CONTROL && parse_write_data[2];

  // register the hash results
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else if (advance) begin
      hash_valid <= parse_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance && parse_valid) begin
      hash_configuration <= parse_configuration;
      hash_flush <= flush;
      hash_slice <= slice;
      hash_complete <= parse_complete;
      hash_opcode <= parse_opcode;
      hash_address <= parse_address;
      hash_write_data <= parse_write_data;
      hash_tag <= parse_tag;
      hash_bypass <= parse_bypass;
      hash_length <= parse_length;
      hash_handle <= parse_handle;
      hash_rtp_valid <= parse_rtp_valid;
      hash_rtp_sequence <= parse_rtp_sequence;
      hash_flow <= rss[8:0];
      hash_digest <= digest;
    end
  end

  // look one cycle ahead at the hash register
  assign next_valid = advance ? parse_valid : hash_valid;
  assign next_configuration = advance ? parse_configuration : hash_configuration;
  assign next_flush = advance ? flush : hash_flush;
  assign next_slice = advance ? slice : hash_slice;

  always_comb begin
    if (!next_valid) begin
      next_blocked = 1'b0;
    end else if (next_configuration) begin
      next_blocked = response_full_next || (next_flush && queue_full_next != 8'd0);
    end else begin
      next_blocked = queue_full_next[next_slice];
    end
  end

  // The whole pipeline moves or holds as one. The decision is registered a cycle early from the
  // queues' next fill, so ingress_tready never waits on the hash of the header in front.
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= all_init_done && !next_blocked;
    end
  end

  // The synchronized reset clears at once, while advance clears at the next edge.
  assign ingress_tready = advance && rst_n;

  // issue to the queues and the registers
  assign issue = advance && hash_valid;
  assign issue_header = issue && !hash_configuration;
  assign issue_configuration = issue && hash_configuration;

  always_comb begin
    issue_queues = 8'd0;
    if (issue_header) begin
      issue_queues[hash_slice] = 1'b1;
    end
    if (issue_configuration && hash_flush) begin
      issue_queues = 8'hFF;
    end
  end

  // stamp the configuration into the record
  always_comb begin
    insert_record = '0;
    insert_record[INSERT_FLOW_LSB +: FLOW_BITS] = hash_flow;
    insert_record[INSERT_DIGEST_LSB +: 32] = hash_digest;
    insert_record[INSERT_LENGTH_LSB +: 16] = hash_length;
    insert_record[INSERT_LIMIT_LSB +: 16] = size_limit;
    insert_record[INSERT_HANDLE_LSB +: HANDLE_BITS] = hash_handle;
    insert_record[INSERT_RTP_SEQ_LSB +: 16] = hash_rtp_sequence;
    insert_record[INSERT_RTP_VALID] = hash_rtp_valid && rtp_enable;
    insert_record[INSERT_BYPASS] = hash_bypass || !engine_enable;
    insert_record[INSERT_TIMEOUT_LSB +: TIMEOUT_BITS] = timeout;
    insert_record[INSERT_FLUSH] = hash_configuration;
  end

  assign configuration_complete = hash_complete;
  assign opcode = hash_opcode;
  assign address = hash_address;
  assign write_data = hash_write_data;
  assign tag = hash_tag;

endmodule
