// Configuration registers and counters
module lro_top_config
  import lro_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    issue_header,
  input  logic                    issue_configuration,
  input  logic                    configuration_complete,
  input  logic [7:0]              opcode,
  input  logic [11:0]             address,
  input  logic [15:0]             write_data,
  input  logic [15:0]             tag,

  output logic                    engine_enable,
  output logic                    rtp_enable,
  output logic [15:0]             size_limit,
  output logic [TIMEOUT_BITS-1:0] timeout,

  input  logic [TIME_BITS-1:0]    time_count,
  output logic                    time_write,
  output logic [TIME_BITS-1:0]    time_value,

  input  logic                    egress_valid,
  input  logic [15:0]             egress_fields,

  output logic                    response_valid,
  input  logic                    response_ready,
  output logic [RECORD_WIDTH-1:0] response_data,
  output logic                    response_full_next
);

  logic [31:0] headers;
  logic [31:0] bypasses;
  logic [31:0] closes [5];

  logic        read;
  logic        write;
  logic        known;
  logic        error;
  logic        write_control;
  logic        write_limit;
  logic        write_timeout;
  logic [1:0]  control_after;
  logic [15:0] limit_after;
  logic [TIMEOUT_BITS-1:0] timeout_after;
  logic [TIME_BITS-1:0]    time_after;
  logic [31:0] read_data;

  logic        response_load;
  logic        response_error;
  logic [31:0] response_read;
  logic [15:0] response_tag;
  logic [11:0] response_address;
  logic [3:0]  response_opcode;

  logic [2:0]  egress_reason;
  logic        egress_descriptor;

  // decode the request
  assign read = configuration_complete && opcode == 8'(OPCODE_READ);
  assign write = configuration_complete && opcode == 8'(OPCODE_WRITE);

  always_comb begin
    case (address)
      REG_ID,
      REG_HEADERS,
      REG_BYPASSES,
      REG_CLOSES_SIZE,
      REG_CLOSES_GAP,
      REG_CLOSES_COLLISION,
      REG_CLOSES_TIMER,
      REG_CLOSES_FLUSH: begin
        known = 1'b1;
      end
      REG_CONTROL,
      REG_SIZE_LIMIT,
      REG_TIMEOUT,
      REG_TIME: begin
        known = 1'b1;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  assign error = !(read || write) || !known;

  // apply the writes
  assign write_control = issue_configuration && write && address == REG_CONTROL;
  assign write_limit = issue_configuration && write && address == REG_SIZE_LIMIT;
  assign write_timeout = issue_configuration && write && address == REG_TIMEOUT;
  assign time_write = issue_configuration && write && address == REG_TIME;

  // store zero as one
  assign control_after = write_control ? write_data[1:0] : {rtp_enable, engine_enable};
  assign limit_after = !write_limit ? size_limit : write_data[15:0] == 16'd0 ? 16'd1 : write_data[15:0];
  assign timeout_after = !write_timeout ? timeout : write_data[13:0] == 14'd0 ? 14'd1 : write_data[13:0];
  assign time_after = time_write ? write_data[14:0] : time_count;
  assign time_value = write_data[14:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= 1'b1;
      rtp_enable <= 1'b1;
      size_limit <= 16'hFFFF;
      timeout <= 14'd1000;
    end else begin
      engine_enable <= control_after[0];
      rtp_enable <= control_after[1];
      size_limit <= limit_after;
      timeout <= timeout_after;
    end
  end

  // read the value after any write
  always_comb begin
    case (address)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = {30'd0, control_after};
      REG_SIZE_LIMIT: read_data = {16'd0, limit_after};
      REG_TIMEOUT: read_data = {18'd0, timeout_after};
      REG_TIME: read_data = {17'd0, time_after};
      REG_HEADERS: read_data = headers;
      REG_BYPASSES: read_data = bypasses;
      REG_CLOSES_SIZE: read_data = closes[0];
      REG_CLOSES_GAP: read_data = closes[1];
      REG_CLOSES_COLLISION: read_data = closes[2];
      REG_CLOSES_TIMER: read_data = closes[3];
      REG_CLOSES_FLUSH: read_data = closes[4];
      default: read_data = 32'd0;
    endcase
  end

  // hold the response
  assign response_load = issue_configuration;
  assign response_full_next = response_load || (response_valid && !response_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= response_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_error <= error;
      response_read <= error ? 32'd0 : read_data;
      response_tag <= tag;
      response_address <= address;
      response_opcode <= opcode[3:0];
    end
  end

  always_comb begin
    response_data = '0;
    response_data[RECORD_TYPE] = 1'b1;
    response_data[RESPONSE_ERROR] = response_error;
    response_data[RESPONSE_OPCODE_LSB +: 4] = response_opcode;
    response_data[RESPONSE_ADDRESS_LSB +: 12] = response_address;
    response_data[RESPONSE_TAG_LSB +: 16] = response_tag;
    response_data[RESPONSE_DATA_LSB +: 32] = response_read;
  end

  // count headers at issue and records at egress
  assign egress_reason = egress_fields[RECORD_REASON_LSB +: 3];
  assign egress_descriptor = egress_valid && !egress_fields[RECORD_TYPE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers <= 32'd0;
    end else if (issue_header) begin
      headers <= headers + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypasses <= 32'd0;
    end else if (egress_descriptor && egress_reason == REASON_BYPASS) begin
      bypasses <= bypasses + 32'd1;
    end
  end

  for (genvar r = 0; r < 5; r++) begin : g_close
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closes[r] <= 32'd0;
      end else if (egress_descriptor && egress_reason == 3'(r + 1)) begin
        closes[r] <= closes[r] + 32'd1;
      end
    end
  end

endmodule
