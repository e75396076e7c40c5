// Lovebird-LRO records
package lro_pkg;

  // sizes
  localparam int FLOW_BITS = 9;
  localparam int TIME_BITS = 15;
  localparam int TIMEOUT_BITS = 14;
  localparam int HANDLE_BITS = 24;

  // insert record, top to slice
  localparam int INSERT_FLOW_LSB = 0;
  localparam int INSERT_DIGEST_LSB = 9;
  localparam int INSERT_LENGTH_LSB = 41;
  localparam int INSERT_LIMIT_LSB = 57;
  localparam int INSERT_HANDLE_LSB = 73;
  localparam int INSERT_RTP_SEQ_LSB = 97;
  localparam int INSERT_RTP_VALID = 113;
  localparam int INSERT_BYPASS = 114;
  localparam int INSERT_TIMEOUT_LSB = 115;
  localparam int INSERT_FLUSH = 129;
  localparam int INSERT_WIDTH = 130;

  // descriptor record, slice to egress
  localparam int RECORD_WIDTH = 128;
  localparam int RECORD_TYPE = 0;
  localparam int RECORD_REASON_LSB = 1;
  localparam int RECORD_FLOW_LSB = 4;
  localparam int RECORD_SLICE_LSB = 13;
  localparam int RECORD_SEGMENTS_LSB = 16;
  localparam int RECORD_BYTES_LSB = 24;
  localparam int RECORD_HANDLE_LSB = 40;
  localparam int RECORD_POINTER_LSB = 64;

  // handle record, reason REASON_HANDLES
  localparam int HANDLES_COUNT_LSB = 16;
  localparam int HANDLES_ENTRY2_LSB = 29;
  localparam int HANDLES_ENTRY1_LSB = 62;
  localparam int HANDLES_ENTRY0_LSB = 95;
  localparam int HANDLES_ENTRY_BITS = 33;

  // configuration response, record type 1
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_OPCODE_LSB = 64;
  localparam int RESPONSE_ADDRESS_LSB = 68;
  localparam int RESPONSE_TAG_LSB = 80;
  localparam int RESPONSE_DATA_LSB = 96;

  // close reasons
  localparam logic [2:0] REASON_SIZE = 3'd1;
  localparam logic [2:0] REASON_GAP = 3'd2;
  localparam logic [2:0] REASON_COLLISION = 3'd3;
  localparam logic [2:0] REASON_TIMER = 3'd4;
  localparam logic [2:0] REASON_FLUSH = 3'd5;
  localparam logic [2:0] REASON_BYPASS = 3'd6;
  localparam logic [2:0] REASON_HANDLES = 3'd7;

  // configuration packet
  localparam logic [15:0] CONFIG_ETHERTYPE = 16'h88B5;
  localparam logic [3:0] OPCODE_READ = 4'd0;
  localparam logic [3:0] OPCODE_WRITE = 4'd1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_SIZE_LIMIT = 12'h008;
  localparam logic [11:0] REG_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_TIME = 12'h010;
  localparam logic [11:0] REG_HEADERS = 12'h020;
  localparam logic [11:0] REG_BYPASSES = 12'h024;
  localparam logic [11:0] REG_CLOSES_SIZE = 12'h030;
  localparam logic [11:0] REG_CLOSES_GAP = 12'h034;
  localparam logic [11:0] REG_CLOSES_COLLISION = 12'h038;
  localparam logic [11:0] REG_CLOSES_TIMER = 12'h03C;
  localparam logic [11:0] REG_CLOSES_FLUSH = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4C52_4F01;

endpackage
