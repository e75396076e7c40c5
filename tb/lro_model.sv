// Lovebird-LRO reference model
package lro_model_pkg;
  import lro_pkg::*;

  localparam int SLICES = 8;
  localparam int FLOWS = 512;
  localparam logic [319:0] RSS_KEY =
    320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;

  // Cycles of forward progress after which a due record counts as lost.
  localparam longint LATE_CYCLES = 30000;

  typedef struct packed {
    logic         v6;
    logic         vlan_tagged;
    logic [11:0]  vlan;
    logic [127:0] source;
    logic [127:0] destination;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
  } flow_key_t;

  typedef enum int {
    KIND_DATA,
    KIND_BYPASS,
    KIND_CONFIG
  } kind_t;

  typedef struct {
    kind_t       kind;
    flow_key_t   key;
    logic        steer_known;
    int          slice;
    int          flow;
    int          length;
    logic        rtp_valid;
    logic [15:0] rtp_serial;
    logic [7:0]  opcode;
    logic [11:0] address;
    logic [31:0] write_data;
    logic [15:0] tag;
  } parsed_t;

  typedef struct {
    int          serial;
    flow_key_t   key;
    int          slice;
    int          flow;
    int          length;
    int          limit;
    int          timeout;
    int          handle;
    logic        rtp_valid;
    logic [15:0] rtp_serial;
    longint      cycle;
    longint      progress;
    longint      time_low;
    logic        probe;
  } insert_t;

  typedef struct {
    int     serial;
    int     slice;
    int     flow;
    logic   steer_known;
    longint cycle;
    longint progress;
    logic   probe;
  } bypass_t;

  typedef enum int {
    DATA_EXACT,
    DATA_ANY,
    DATA_COUNTER,
    DATA_TIME
  } data_check_t;

  typedef struct {
    logic [15:0] tag;
    logic [11:0] address;
    logic [3:0]  opcode;
    logic        error;
    data_check_t check;
    logic [31:0] data;
    longint      low;
    int          counter;
    longint      progress;
  } response_t;

  typedef struct {
    int     serial;
    longint progress;
    logic   finished;
  } marker_t;

  // Hash a tuple, in packet byte order from bit 287 down
  function automatic logic [31:0] toeplitz(input logic [287:0] tuple, input int bytes);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < bytes * 8; i++) begin
      if (tuple[287-i]) begin
        result ^= RSS_KEY[319-i-:32];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] key_hash(input flow_key_t key);
    if (key.v6) begin
      return toeplitz({key.source, key.destination, key.source_port, key.destination_port}, 36);
    end
    return toeplitz({key.source[31:0], key.destination[31:0], key.source_port, key.destination_port, 192'b0}, 12);
  endfunction

  function automatic int hash_slice(input logic [31:0] hash);
    return int'((longint'(hash[31:16]) * SLICES) >> 16);
  endfunction

  function automatic string key_text(input flow_key_t key);
    if (key.v6) begin
      return $sformatf("v6 %h:%0d > %h:%0d vlan %0d/%0d", key.source, key.source_port, key.destination,
                       key.destination_port, key.vlan_tagged, key.vlan);
    end
    return $sformatf("%h:%0d > %h:%0d vlan %0d/%0d", key.source[31:0], key.source_port, key.destination[31:0],
                     key.destination_port, key.vlan_tagged, key.vlan);
  endfunction

  // Parse one ingress beat
  function automatic parsed_t parse(input logic [511:0] data, input logic [63:0] keep);
    parsed_t result;
    int ip;
    int udp;
    int payload;
    logic [15:0] ether_type;
    logic [15:0] udp_length;
    logic [3:0] ihl;
    logic [7:0] protocol;
    logic fragment;
    logic [7:0] bytes [64];
    logic present [64];

    for (int k = 0; k < 64; k++) begin
      bytes[k] = data[8*k+:8];
      present[k] = keep[k];
    end

    result = '{kind: KIND_BYPASS, key: '0, steer_known: 1'b0, slice: 0, flow: 0, length: 0, rtp_valid: 1'b0,
               rtp_serial: 16'd0, opcode: 8'd0, address: 12'd0, write_data: 32'd0, tag: 16'd0};

    // read Ethernet and VLAN
    if (!present[13]) begin
      return result;
    end
    ether_type = {bytes[12], bytes[13]};
    ip = 14;
    if (ether_type == 16'h8100) begin
      if (!present[17]) begin
        return result;
      end
      result.key.vlan_tagged = 1'b1;
      result.key.vlan = {bytes[14][3:0], bytes[15]};
      ether_type = {bytes[16], bytes[17]};
      ip = 18;
      if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
        return result;
      end
    end

    // decode a configuration packet
    if (ether_type == CONFIG_ETHERTYPE) begin
      if (result.key.vlan_tagged || !present[22]) begin
        result.steer_known = result.key.vlan_tagged;
        result.key = '0;
        return result;
      end
      result.kind = KIND_CONFIG;
      result.opcode = bytes[14];
      result.address = {bytes[15][3:0], bytes[16]};
      result.write_data = {bytes[17], bytes[18], bytes[19], bytes[20]};
      result.tag = {bytes[21], bytes[22]};
      return result;
    end

    // decode IPv4
    if (ether_type == 16'h0800) begin
      if (!present[ip+19]) begin
        return result;
      end
      ihl = bytes[ip][3:0];
      protocol = bytes[ip+9];
      fragment = bytes[ip+6][5] || ({bytes[ip+6][4:0], bytes[ip+7]} != 13'd0);
      if (bytes[ip][7:4] != 4'd4 || ihl != 4'd5 || fragment) begin
        return result;
      end
      result.key.source[31:0] = {bytes[ip+12], bytes[ip+13], bytes[ip+14], bytes[ip+15]};
      result.key.destination[31:0] = {bytes[ip+16], bytes[ip+17], bytes[ip+18], bytes[ip+19]};
      udp = ip + 20;
      if (!present[udp+7]) begin
        return result;
      end
      result.key.source_port = {bytes[udp], bytes[udp+1]};
      result.key.destination_port = {bytes[udp+2], bytes[udp+3]};
      if (protocol == 8'd6) begin
        result.steer_known = 1'b1;
        return result;
      end
      if (protocol != 8'd17) begin
        return result;
      end
      udp_length = {bytes[udp+4], bytes[udp+5]};
      result.steer_known = 1'b1;
      if (udp_length < 16'd8) begin
        return result;
      end
      result.kind = KIND_DATA;
      result.length = int'(udp_length) - 8;
      payload = udp + 8;
      if (payload + 3 < 64 && present[payload+3] && bytes[payload][7:6] == 2'd2) begin
        result.rtp_valid = 1'b1;
        result.rtp_serial = {bytes[payload+2], bytes[payload+3]};
      end
      return result;
    end

    // decode IPv6
    if (ether_type == 16'h86DD) begin
      if (!present[ip+39]) begin
        return result;
      end
      udp = ip + 40;
      if (bytes[ip+6] != 8'd17 || !present[udp+5]) begin
        return result;
      end
      result.key.v6 = 1'b1;
      for (int k = 0; k < 16; k++) begin
        result.key.source[127-8*k-:8] = bytes[ip+8+k];
        result.key.destination[127-8*k-:8] = bytes[ip+24+k];
      end
      result.key.source_port = {bytes[udp], bytes[udp+1]};
      result.key.destination_port = {bytes[udp+2], bytes[udp+3]};
      udp_length = {bytes[udp+4], bytes[udp+5]};
      result.steer_known = 1'b1;
      if (udp_length < 16'd8) begin
        return result;
      end
      result.kind = KIND_DATA;
      result.length = int'(udp_length) - 8;
      return result;
    end

    // hash other EtherTypes as zeros
    result.key = '0;
    result.steer_known = 1'b1;
    return result;
  endfunction

  // Hold the state of one flow
  class flow_state;
    logic        open;
    flow_key_t   key;
    int          first_handle;
    int          bytes;
    int          segments;
    logic        rtp_valid;
    logic [15:0] rtp_expected;
    longint      deadline_low;
    int          open_serial;
    int          appended_handles[$];
    int          appended_serials[$];

    function new();
      open = 1'b0;
      key = '0;
      first_handle = 0;
      bytes = 0;
      segments = 0;
      rtp_valid = 1'b0;
      rtp_expected = 16'd0;
      deadline_low = 0;
      open_serial = -1;
    endfunction

    function flow_state copy();
      flow_state other = new();
      other.open = open;
      other.key = key;
      other.first_handle = first_handle;
      other.bytes = bytes;
      other.segments = segments;
      other.rtp_valid = rtp_valid;
      other.rtp_expected = rtp_expected;
      other.deadline_low = deadline_low;
      other.open_serial = open_serial;
      other.appended_handles = appended_handles;
      other.appended_serials = appended_serials;
      return other;
    endfunction

    function string text();
      return $sformatf("open %0d handle %h bytes %0d segments %0d appended %0d", open, first_handle, bytes,
                       segments, appended_handles.size());
    endfunction
  endclass

  class close_event;
    int        reason;
    flow_state state;
    insert_t   cause;
  endclass

  class close_list;
    close_event items[$];
  endclass

  class flow_entry;
    flow_state  state;
    insert_t    pending[$];
    close_list  closes;
    int         handles_seen[$];
    int         resolved_marker;
    longint     late_bound;

    function new();
      state = new();
      closes = new();
      resolved_marker = -1;
      late_bound = 0;
    endfunction
  endclass

  // Apply one insert and append its closes
  function automatic void apply_insert(flow_state state, insert_t insert, close_list closes);
    int reason;
    reason = 0;
    if (state.open) begin
      if (state.key != insert.key) begin
        reason = REASON_COLLISION;
      end else if (insert.rtp_valid && state.rtp_valid && insert.rtp_serial != state.rtp_expected) begin
        reason = REASON_GAP;
      end else if (state.bytes + insert.length > insert.limit) begin
        reason = REASON_SIZE;
      end
    end

    if (state.open && reason == 0) begin
      // append to the open descriptor
      state.bytes += insert.length;
      state.segments++;
      state.appended_handles.push_back(insert.handle);
      state.appended_serials.push_back(insert.serial);
    end else begin
      if (state.open) begin
        close_event event_old = new();
        event_old.reason = reason;
        event_old.state = state.copy();
        event_old.cause = insert;
        closes.items.push_back(event_old);
      end
      state.open = 1'b1;
      state.key = insert.key;
      state.first_handle = insert.handle;
      state.bytes = insert.length;
      state.segments = 1;
      state.deadline_low = insert.time_low + insert.timeout;
      state.open_serial = insert.serial;
      state.appended_handles.delete();
      state.appended_serials.delete();
    end
    state.rtp_valid = insert.rtp_valid;
    state.rtp_expected = insert.rtp_serial + 16'd1;

    // close at the limit or at 255 segments
    if (state.bytes >= insert.limit || state.segments >= 255) begin
      close_event event_new = new();
      event_new.reason = REASON_SIZE;
      event_new.state = state.copy();
      event_new.cause = insert;
      closes.items.push_back(event_new);
      state.open = 1'b0;
      state.appended_handles.delete();
      state.appended_serials.delete();
    end
  endfunction

  class lro_model;
    // hold the registers
    logic [1:0]  control;
    int          limit;
    int          timeout;
    logic        time_written;
    logic [14:0] time_value;

    // count as the ports see it
    longint      headers_accepted;
    longint      bypasses_sent;
    longint      closes_sent[8];

    int          serial;
    int          errors;
    int          error_limit;
    flow_entry   flows[SLICES*FLOWS];
    bypass_t     bypasses[int];
    response_t   responses[$];
    marker_t     markers[$];
    int          last_slice_serial[SLICES];
    int          last_handle_serial[SLICES];
    longint      progress_at_time[longint];

    // report the last record check
    logic        last_probe;
    logic        time_read;
    logic [14:0] time_read_value;
    longint      last_cause_cycle;
    int          last_reason;
    int          descriptors_checked;

    function new();
      error_limit = 12;
      errors = 0;
      reset();
    endfunction

    function void reset();
      control = 2'b11;
      limit = 65535;
      timeout = 1000;
      time_written = 1'b0;
      headers_accepted = 0;
      bypasses_sent = 0;
      foreach (closes_sent[i]) closes_sent[i] = 0;
      serial = 0;
      foreach (flows[i]) flows[i] = new();
      bypasses.delete();
      responses.delete();
      markers.delete();
      foreach (last_slice_serial[i]) last_slice_serial[i] = -1;
      foreach (last_handle_serial[i]) last_handle_serial[i] = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("[%0t] ERROR %s", $time, message);
      end
    endfunction

    function void note_time(longint time_low, longint progress);
      if (!progress_at_time.exists(time_low)) begin
        progress_at_time[time_low] = progress;
      end
    endfunction

    // Accept one ingress beat in order and return its header
    function parsed_t accept(logic [511:0] data, logic [63:0] keep, logic [23:0] handle, longint cycle,
                             longint progress, longint time_low, longint time_high, logic probe);
      parsed_t header;
      header = parse(data, keep);
      time_written = 1'b0;

      if (header.kind == KIND_CONFIG) begin
        configure(header, progress, time_low);
        return header;
      end

      headers_accepted++;
      if (header.kind == KIND_DATA && !control[0]) begin
        header.kind = KIND_BYPASS;
      end
      if (header.kind == KIND_DATA || header.steer_known) begin
        logic [31:0] hash = key_hash(header.key);
        header.slice = hash_slice(hash);
        header.flow = int'(hash[8:0]);
      end
      if (!control[1]) begin
        header.rtp_valid = 1'b0;
      end

      if (header.kind == KIND_BYPASS) begin
        bypass_t expected;
        if (bypasses.exists(int'(handle))) begin
          fail($sformatf("bench reused bypass handle %h", handle));
        end
        expected = '{serial: serial, slice: header.slice, flow: header.flow, steer_known: header.steer_known,
                     cycle: cycle, progress: progress, probe: probe};
        bypasses[int'(handle)] = expected;
      end else begin
        insert_t insert;
        flow_entry entry = flows[header.slice*FLOWS+header.flow];
        insert = '{serial: serial, key: header.key, slice: header.slice, flow: header.flow,
                   length: header.length, limit: limit, timeout: timeout, handle: int'(handle),
                   rtp_valid: header.rtp_valid, rtp_serial: header.rtp_serial, cycle: cycle,
                   progress: progress, time_low: time_low, probe: probe};
        entry.pending.push_back(insert);
        if (time_high + timeout > entry.late_bound) begin
          entry.late_bound = time_high + timeout;
        end
      end
      serial++;
      return header;
    endfunction

    // Access a register in stream order
    function void configure(parsed_t header, longint progress, longint time_low);
      response_t response;
      logic known;
      known = header.address inside {REG_ID, REG_CONTROL, REG_SIZE_LIMIT, REG_TIMEOUT, REG_TIME, REG_HEADERS,
                                     REG_BYPASSES, REG_CLOSES_SIZE, REG_CLOSES_GAP, REG_CLOSES_COLLISION,
                                     REG_CLOSES_TIMER, REG_CLOSES_FLUSH};
      response = '{tag: header.tag, address: header.address, opcode: header.opcode[3:0], error: 1'b0,
                   check: DATA_ANY, data: 32'd0, low: 0, counter: 0, progress: progress};

      if (header.opcode != 8'd0 && header.opcode != 8'd1) begin
        response.error = 1'b1;
      end else if (!known) begin
        response.error = 1'b1;
        if (header.opcode == 8'd0) begin
          response.check = DATA_EXACT;
        end
      end else if (header.opcode == 8'd1) begin
        case (header.address)
          REG_CONTROL: begin
            control = header.write_data[1:0];
            if (header.write_data[2]) begin
              markers.push_back('{serial: serial, progress: progress, finished: 1'b0});
              serial++;
            end
          end
          REG_SIZE_LIMIT: limit = (header.write_data[15:0] == 16'd0) ? 1 : int'(header.write_data[15:0]);
          REG_TIMEOUT: timeout = (header.write_data[13:0] == 14'd0) ? 1 : int'(header.write_data[13:0]);
          REG_TIME: begin
            time_written = 1'b1;
            time_value = header.write_data[14:0];
          end
          default: ;
        endcase
      end else begin
        response.check = DATA_EXACT;
        case (header.address)
          REG_ID: response.data = ID_VALUE;
          REG_CONTROL: response.data = {30'd0, control};
          REG_SIZE_LIMIT: response.data = limit;
          REG_TIMEOUT: response.data = timeout;
          REG_TIME: begin
            response.check = DATA_TIME;
            response.low = time_low;
          end
          REG_HEADERS: begin
            response.check = DATA_COUNTER;
            response.counter = 0;
            response.low = headers_accepted;
          end
          REG_BYPASSES: begin
            response.check = DATA_COUNTER;
            response.counter = 1;
            response.low = bypasses_sent;
          end
          default: begin
            response.check = DATA_COUNTER;
            response.counter = 2 + int'((header.address - REG_CLOSES_SIZE) >> 2);
            response.low = closes_sent[1+((header.address-REG_CLOSES_SIZE)>>2)];
          end
        endcase
      end
      responses.push_back(response);
    endfunction

    function longint counter_value(int counter);
      if (counter == 0) return headers_accepted;
      if (counter == 1) return bypasses_sent;
      return closes_sent[counter-1];
    endfunction

    // Check one record from the descriptor stream
    function void check_record(logic [127:0] record, longint cycle, longint progress, longint time_high);
      int reason;
      int slice;
      last_probe = 1'b0;
      last_reason = 0;
      time_read = 1'b0;
      reason = int'(record[RECORD_REASON_LSB+:3]);
      slice = int'(record[RECORD_SLICE_LSB+:3]);

      if (record[RECORD_TYPE]) begin
        check_response(record, time_high);
        return;
      end
      last_reason = reason;
      if (reason == REASON_HANDLES) begin
        check_handles(record, slice);
        return;
      end
      if (reason < 1 || reason > 6) begin
        fail($sformatf("record with reason %0d: %h", reason, record));
        return;
      end
      descriptors_checked++;
      if (reason == REASON_BYPASS) begin
        check_bypass(record, slice, cycle);
        bypasses_sent++;
        return;
      end
      closes_sent[reason]++;
      check_close(record, reason, slice, cycle, time_high);
    endfunction

    function void check_response(logic [127:0] record, longint time_high);
      response_t expected;
      logic [31:0] data;
      logic [127:0] shape;
      if (responses.size() == 0) begin
        fail($sformatf("unexpected response %h", record));
        return;
      end
      expected = responses.pop_front();
      data = record[RESPONSE_DATA_LSB+:32];
      shape = record;
      shape[RESPONSE_DATA_LSB+:32] = '0;
      shape[RESPONSE_TAG_LSB+:16] = '0;
      shape[RESPONSE_ADDRESS_LSB+:12] = '0;
      shape[RESPONSE_OPCODE_LSB+:4] = '0;
      shape[RESPONSE_ERROR] = 1'b0;
      if (shape != 128'd1) begin
        fail($sformatf("response with stray bits %h", record));
      end
      if (record[RESPONSE_TAG_LSB+:16] != expected.tag || record[RESPONSE_ADDRESS_LSB+:12] != expected.address ||
          record[RESPONSE_OPCODE_LSB+:4] != expected.opcode || record[RESPONSE_ERROR] != expected.error) begin
        fail($sformatf("response tag %h address %h opcode %0d error %0d, expected tag %h address %h opcode %0d error %0d",
                       record[RESPONSE_TAG_LSB+:16], record[RESPONSE_ADDRESS_LSB+:12],
                       record[RESPONSE_OPCODE_LSB+:4], record[RESPONSE_ERROR], expected.tag, expected.address,
                       expected.opcode, expected.error));
        return;
      end
      case (expected.check)
        DATA_EXACT: begin
          if (data != expected.data) begin
            fail($sformatf("response tag %h address %h data %h, expected %h", expected.tag, expected.address,
                           data, expected.data));
          end
        end
        DATA_COUNTER: begin
          longint high = counter_value(expected.counter);
          if (longint'(data) < expected.low || longint'(data) > high) begin
            fail($sformatf("counter %h read %0d, expected %0d to %0d", expected.address, data, expected.low, high));
          end
        end
        DATA_TIME: begin
          longint span = time_high - expected.low;
          longint offset = (longint'(data[14:0]) - expected.low) & 32767;
          time_read = 1'b1;
          time_read_value = data[14:0];
          if (data[31:15] != 0 || offset > span) begin
            fail($sformatf("time read %0d, expected %0d to %0d (modulo 32768)", data, expected.low & 32767,
                           time_high & 32767));
          end
        end
        default: ;
      endcase
    endfunction

    function void check_bypass(logic [127:0] record, int slice, longint cycle);
      int handle;
      bypass_t expected;
      handle = int'(record[RECORD_HANDLE_LSB+:24]);
      if (!bypasses.exists(handle)) begin
        fail($sformatf("bypass record with unknown handle %h: %h", handle, record));
        return;
      end
      expected = bypasses[handle];
      bypasses.delete(handle);
      if (record[RECORD_BYTES_LSB+:16] != 0 || record[RECORD_SEGMENTS_LSB+:8] != 1) begin
        fail($sformatf("bypass handle %h bytes %0d segments %0d, expected 0 and 1", handle,
                       record[RECORD_BYTES_LSB+:16], record[RECORD_SEGMENTS_LSB+:8]));
      end
      if (expected.steer_known &&
          (slice != expected.slice || int'(record[RECORD_FLOW_LSB+:9]) != expected.flow)) begin
        fail($sformatf("bypass handle %h on slice %0d flow %0d, expected slice %0d flow %0d", handle, slice,
                       record[RECORD_FLOW_LSB+:9], expected.slice, expected.flow));
      end
      slice_order(slice, expected.serial, "bypass");
      last_probe = expected.probe;
      last_cause_cycle = expected.cycle;
    endfunction

    function void slice_order(int slice, int cause, string what);
      if (cause < last_slice_serial[slice]) begin
        fail($sformatf("slice %0d %s record of header %0d after one of header %0d", slice, what, cause,
                       last_slice_serial[slice]));
      end else begin
        last_slice_serial[slice] = cause;
      end
    endfunction

    function void check_handles(logic [127:0] record, int slice);
      int count;
      count = int'(record[HANDLES_COUNT_LSB+:2]);
      if (count < 1 || record[28:18] != 0 || record[12:4] != 0) begin
        fail($sformatf("malformed handle record %h", record));
        return;
      end
      for (int e = 0; e < 3; e++) begin
        logic [32:0] entry = record[HANDLES_ENTRY0_LSB-e*HANDLES_ENTRY_BITS+:HANDLES_ENTRY_BITS];
        int flow = int'(entry[32:24]);
        int handle = int'(entry[23:0]);
        flow_entry target;
        int found;
        if (e >= count) begin
          if (entry != 0) begin
            fail($sformatf("handle record with a stray entry %0d: %h", e, record));
          end
          continue;
        end
        target = flows[slice*FLOWS+flow];
        found = -1;
        foreach (target.state.appended_handles[i]) begin
          if (target.state.appended_handles[i] == handle && target.state.open) begin
            found = target.state.appended_serials[i];
          end
        end
        foreach (target.pending[i]) begin
          if (found < 0 && target.pending[i].handle == handle) begin
            found = target.pending[i].serial;
          end
        end
        if (found < 0) begin
          fail($sformatf("handle entry %h for slice %0d flow %0d matches no open segment", handle, slice, flow));
          continue;
        end
        if (found <= last_handle_serial[slice]) begin
          fail($sformatf("slice %0d handle %h out of arrival order", slice, handle));
        end
        last_handle_serial[slice] = found;
        target.handles_seen.push_back(handle);
      end
    endfunction

    function void compare_close(flow_entry entry, close_event expected, logic [127:0] record, string where);
      int bytes;
      int segments;
      int handle;
      bytes = int'(record[RECORD_BYTES_LSB+:16]);
      segments = int'(record[RECORD_SEGMENTS_LSB+:8]);
      handle = int'(record[RECORD_HANDLE_LSB+:24]);
      if (int'(record[RECORD_REASON_LSB+:3]) != expected.reason || bytes != expected.state.bytes ||
          segments != expected.state.segments || handle != expected.state.first_handle) begin
        fail($sformatf("%s: reason %0d handle %h bytes %0d segments %0d, expected reason %0d %s", where,
                       record[RECORD_REASON_LSB+:3], handle, bytes, segments, expected.reason,
                       expected.state.text()));
      end
      check_appended(entry, expected.state, where);
    endfunction

    function void check_appended(flow_entry entry, flow_state state, string where);
      if (entry.handles_seen != state.appended_handles) begin
        fail($sformatf("%s: %0d handle entries seen before the descriptor, expected %0d", where,
                       entry.handles_seen.size(), state.appended_handles.size()));
      end
      entry.handles_seen.delete();
    endfunction

    function void check_close(logic [127:0] record, int reason, int slice, longint cycle, longint time_high);
      int flow;
      flow_entry entry;
      string where;
      flow = int'(record[RECORD_FLOW_LSB+:9]);
      entry = flows[slice*FLOWS+flow];
      where = $sformatf("slice %0d flow %0d", slice, flow);

      if (reason == REASON_SIZE || reason == REASON_GAP || reason == REASON_COLLISION) begin
        close_event expected;
        while (entry.closes.items.size() == 0 && entry.pending.size() > 0) begin
          apply_insert(entry.state, entry.pending.pop_front(), entry.closes);
        end
        if (entry.closes.items.size() == 0) begin
          fail($sformatf("%s: unexpected close reason %0d: %h, state %s", where, reason, record,
                         entry.state.text()));
          return;
        end
        expected = entry.closes.items.pop_front();
        compare_close(entry, expected, record, where);
        slice_order(slice, expected.cause.serial, "close");
        last_probe = expected.cause.probe;
        last_cause_cycle = expected.cause.cycle;
        return;
      end

      // find how many pending segments a timer or flush close holds
      begin
        flow_state trial;
        close_list scratch = new();
        int floor;
        int marker;
        int bytes;
        int segments;
        int handle;
        bytes = int'(record[RECORD_BYTES_LSB+:16]);
        segments = int'(record[RECORD_SEGMENTS_LSB+:8]);
        handle = int'(record[RECORD_HANDLE_LSB+:24]);
        if (entry.closes.items.size() != 0) begin
          fail($sformatf("%s: reason %0d record while a close of reason %0d is due", where, reason,
                         entry.closes.items[0].reason));
          entry.closes.items.delete();
        end
        floor = 0;
        marker = -1;
        if (reason == REASON_FLUSH) begin
          foreach (markers[i]) begin
            if (marker < 0 && !markers[i].finished && markers[i].serial > entry.resolved_marker) begin
              marker = i;
            end
          end
          if (marker < 0) begin
            fail($sformatf("%s: flush close with no flush pending: %h", where, record));
            return;
          end
          foreach (entry.pending[i]) begin
            if (entry.pending[i].serial < markers[marker].serial) floor = i + 1;
          end
        end
        trial = entry.state.copy();
        for (int p = 0; p <= entry.pending.size(); p++) begin
          if (p >= floor && trial.open && trial.bytes == bytes && trial.segments == segments &&
              trial.first_handle == handle) begin
            if (reason == REASON_TIMER && time_high < trial.deadline_low) begin
              fail($sformatf("%s: timer close at time %0d before the deadline %0d", where, time_high,
                             trial.deadline_low));
            end
            for (int i = 0; i < p; i++) begin
              apply_insert(entry.state, entry.pending.pop_front(), entry.closes);
            end
            entry.closes.items.delete();
            check_appended(entry, entry.state, where);
            entry.state.open = 1'b0;
            entry.state.appended_handles.delete();
            entry.state.appended_serials.delete();
            if (marker >= 0) entry.resolved_marker = markers[marker].serial;
            return;
          end
          if (p == entry.pending.size()) break;
          apply_insert(trial, entry.pending[p], scratch);
          if (scratch.items.size() != 0) break;
        end
        fail($sformatf("%s: reason %0d handle %h bytes %0d segments %0d matches no prefix; state %s, %0d pending",
                       where, reason, handle, bytes, segments, entry.state.text(), entry.pending.size()));
      end
    endfunction

    // Predict a flow once every pending segment is in
    function flow_state final_state(flow_entry entry, output int closes, output longint oldest);
      flow_state trial;
      close_list scratch = new();
      trial = entry.state.copy();
      oldest = -1;
      foreach (entry.pending[i]) begin
        int count = scratch.items.size();
        apply_insert(trial, entry.pending[i], scratch);
        if (scratch.items.size() > count && oldest < 0) oldest = entry.pending[i].progress;
      end
      closes = scratch.items.size() + entry.closes.items.size();
      return trial;
    endfunction

    // Look for overdue records
    function void audit(longint progress, longint time_low, logic final_pass);
      int closes;
      longint oldest;
      flow_state trial;

      foreach (markers[m]) begin
        if (!markers[m].finished && (final_pass || progress - markers[m].progress > LATE_CYCLES)) begin
          markers[m].finished = 1'b1;
          foreach (flows[f]) begin
            flow_entry entry = flows[f];
            if (entry.resolved_marker < markers[m].serial) begin
              flow_state at_marker = entry.state.copy();
              close_list scratch = new();
              foreach (entry.pending[i]) begin
                if (entry.pending[i].serial < markers[m].serial) apply_insert(at_marker, entry.pending[i], scratch);
              end
              if (at_marker.open) begin
                fail($sformatf("slice %0d flow %0d: flush left the descriptor open, %s", f / FLOWS, f % FLOWS,
                               at_marker.text()));
              end
              entry.resolved_marker = markers[m].serial;
            end
          end
        end
      end

      foreach (flows[f]) begin
        flow_entry entry = flows[f];
        if (!entry.state.open && entry.pending.size() == 0 && entry.closes.items.size() == 0) continue;
        trial = final_state(entry, closes, oldest);
        if (closes > 0 && (final_pass || oldest >= 0 && progress - oldest > LATE_CYCLES)) begin
          fail($sformatf("slice %0d flow %0d: close record overdue, %s", f / FLOWS, f % FLOWS, trial.text()));
          entry.closes.items.delete();
          entry.pending.delete();
          entry.state.open = 1'b0;
          continue;
        end
        if (trial.open && (final_pass || progress_at_time.exists(entry.late_bound + 2) &&
                           progress - progress_at_time[entry.late_bound+2] > LATE_CYCLES)) begin
          fail($sformatf("slice %0d flow %0d: descriptor not expired by time %0d (deadline at most %0d), %s",
                         f / FLOWS, f % FLOWS, time_low, entry.late_bound, trial.text()));
          entry.pending.delete();
          entry.state.open = 1'b0;
        end
      end

      foreach (bypasses[h]) begin
        if (final_pass || progress - bypasses[h].progress > LATE_CYCLES) begin
          fail($sformatf("bypass record for handle %h overdue", h));
          bypasses.delete(h);
        end
      end
      if (responses.size() > 0 && (final_pass || progress - responses[0].progress > LATE_CYCLES)) begin
        fail($sformatf("response for tag %h overdue", responses[0].tag));
        responses.delete();
      end
    endfunction

    // Tell whether nothing is open or due
    function logic drained();
      if (bypasses.size() != 0 || responses.size() != 0) return 1'b0;
      foreach (flows[f]) begin
        if (flows[f].state.open || flows[f].pending.size() != 0 || flows[f].closes.items.size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Print what is still open or due
    function void report_open(int count);
      foreach (flows[f]) begin
        if (count > 0 && (flows[f].state.open || flows[f].pending.size() != 0 || flows[f].closes.items.size() != 0)) begin
          $display("  slice %0d flow %0d: %s, %0d pending, %0d closes due, deadline at most %0d", f / FLOWS,
                   f % FLOWS, flows[f].state.text(), flows[f].pending.size(), flows[f].closes.items.size(),
                   flows[f].late_bound);
          count--;
        end
      end
      foreach (bypasses[h]) begin
        if (count > 0) $display("  bypass handle %h due", h);
        count--;
      end
      if (responses.size() > 0) $display("  %0d responses due, first tag %h", responses.size(), responses[0].tag);
    endfunction

    function int open_flows();
      int count;
      count = 0;
      foreach (flows[f]) begin
        if (flows[f].state.open || flows[f].pending.size() != 0) count++;
      end
      return count;
    endfunction
  endclass

endpackage
