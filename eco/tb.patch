diff --git a/tb/lro_model.sv b/tb/lro_model.sv
index 6f436be..38b8991 100644
--- a/tb/lro_model.sv
+++ b/tb/lro_model.sv
@@ -6,6 +6,8 @@ package lro_model_pkg;
   localparam int FLOWS = 512;
   localparam logic [319:0] RSS_KEY =
     320'h6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c6a42b73bbeac01fa;
+  localparam logic [351:0] DIGEST_KEY =
+    352'h12880a00888804047122300c08263046030e10027b144410a8019ac922017005481463140120a09181152240;
 
   // Cycles of forward progress after which a due record counts as lost.
   localparam longint LATE_CYCLES = 30000;
@@ -14,6 +16,8 @@ package lro_model_pkg;
     logic         v6;
     logic         vlan_tagged;
     logic [11:0]  vlan;
+    logic         non_ip;
+    logic [95:0]  mac_addresses;
     logic [127:0] source;
     logic [127:0] destination;
     logic [15:0]  source_port;
@@ -39,6 +43,7 @@ package lro_model_pkg;
     logic [11:0] address;
     logic [31:0] write_data;
     logic [15:0] tag;
+    logic [22:0] config_present;
   } parsed_t;
 
   typedef struct {
@@ -80,6 +85,9 @@ package lro_model_pkg;
     logic [11:0] address;
     logic [3:0]  opcode;
     logic        error;
+    logic        opcode_known;
+    logic        address_known;
+    logic        tag_known;
     data_check_t check;
     logic [31:0] data;
     longint      low;
@@ -105,11 +113,33 @@ package lro_model_pkg;
     return result;
   endfunction
 
-  function automatic logic [31:0] key_hash(input flow_key_t key);
+  // Lay out the tuple that both hashes read
+  function automatic logic [287:0] key_tuple(input flow_key_t key);
     if (key.v6) begin
-      return toeplitz({key.source, key.destination, key.source_port, key.destination_port}, 36);
+      return {key.source, key.destination, key.source_port, key.destination_port};
+    end
+    if (key.non_ip) begin
+      return {key.mac_addresses, 192'b0};
+    end
+    return {key.source[31:0], key.destination[31:0], key.source_port, key.destination_port, 192'b0};
+  endfunction
+
+  function automatic logic [31:0] key_hash(input flow_key_t key);
+    return toeplitz(key_tuple(key), key.v6 ? 36 : 12);
+  endfunction
+
+  // Hash the two extension bytes and the tuple with the digest key
+  function automatic logic [31:0] key_digest(input flow_key_t key);
+    logic [303:0] stream;
+    logic [31:0] result;
+    stream = {key.vlan_tagged, key.v6, 2'b00, key.vlan, key_tuple(key)};
+    result = '0;
+    for (int i = 0; i < 304; i++) begin
+      if (stream[303-i]) begin
+        result ^= DIGEST_KEY[351-i-:32];
+      end
     end
-    return toeplitz({key.source[31:0], key.destination[31:0], key.source_port, key.destination_port, 192'b0}, 12);
+    return result;
   endfunction
 
   function automatic int hash_slice(input logic [31:0] hash);
@@ -117,6 +147,10 @@ package lro_model_pkg;
   endfunction
 
   function automatic string key_text(input flow_key_t key);
+    if (key.non_ip) begin
+      return $sformatf("mac %h > %h vlan %0d/%0d", key.mac_addresses[47:0], key.mac_addresses[95:48],
+                       key.vlan_tagged, key.vlan);
+    end
     if (key.v6) begin
       return $sformatf("v6 %h:%0d > %h:%0d vlan %0d/%0d", key.source, key.source_port, key.destination,
                        key.destination_port, key.vlan_tagged, key.vlan);
@@ -125,8 +159,21 @@ package lro_model_pkg;
                      key.destination_port, key.vlan_tagged, key.vlan);
   endfunction
 
+  // Hash a header that is neither IPv4, IPv6 nor a configuration packet over its MAC addresses,
+  // or over zeros with the frozen hash
+  function automatic parsed_t other_header(input parsed_t result, input logic [95:0] addresses,
+                                           input logic frozen);
+    result.kind = KIND_BYPASS;
+    result.steer_known = 1'b1;
+    if (!frozen) begin
+      result.key.non_ip = 1'b1;
+      result.key.mac_addresses = addresses;
+    end
+    return result;
+  endfunction
+
   // Parse one ingress beat
-  function automatic parsed_t parse(input logic [511:0] data, input logic [63:0] keep);
+  function automatic parsed_t parse(input logic [511:0] data, input logic [63:0] keep, input logic frozen = 1'b0);
     parsed_t result;
     int ip;
     int udp;
@@ -138,41 +185,41 @@ package lro_model_pkg;
     logic fragment;
     logic [7:0] bytes [64];
     logic present [64];
+    logic [95:0] addresses;
 
     for (int k = 0; k < 64; k++) begin
       bytes[k] = data[8*k+:8];
       present[k] = keep[k];
     end
 
+    // take the MAC addresses in packet order, absent bytes as zeros
+    for (int k = 0; k < 12; k++) begin
+      addresses[95-8*k-:8] = present[k] ? bytes[k] : 8'd0;
+    end
+
     result = '{kind: KIND_BYPASS, key: '0, steer_known: 1'b0, slice: 0, flow: 0, length: 0, rtp_valid: 1'b0,
-               rtp_serial: 16'd0, opcode: 8'd0, address: 12'd0, write_data: 32'd0, tag: 16'd0};
+               rtp_serial: 16'd0, opcode: 8'd0, address: 12'd0, write_data: 32'd0, tag: 16'd0,
+               config_present: '0};
 
     // read Ethernet and VLAN
     if (!present[13]) begin
-      return result;
+      return other_header(result, addresses, frozen);
     end
     ether_type = {bytes[12], bytes[13]};
     ip = 14;
     if (ether_type == 16'h8100) begin
-      if (!present[17]) begin
-        return result;
-      end
       result.key.vlan_tagged = 1'b1;
       result.key.vlan = {bytes[14][3:0], bytes[15]};
+      if (!present[17]) begin
+        return other_header(result, addresses, frozen);
+      end
       ether_type = {bytes[16], bytes[17]};
       ip = 18;
-      if (ether_type == 16'h8100 || ether_type == 16'h88A8) begin
-        return result;
-      end
     end
 
-    // decode a configuration packet
-    if (ether_type == CONFIG_ETHERTYPE) begin
-      if (result.key.vlan_tagged || !present[22]) begin
-        result.steer_known = result.key.vlan_tagged;
-        result.key = '0;
-        return result;
-      end
+    // decode a configuration packet, untagged only, and keep the fields of an incomplete one
+    if (ether_type == CONFIG_ETHERTYPE && !result.key.vlan_tagged) begin
+      for (int k = 0; k < 23; k++) result.config_present[k] = present[k];
       result.kind = KIND_CONFIG;
       result.opcode = bytes[14];
       result.address = {bytes[15][3:0], bytes[16]};
@@ -248,10 +295,7 @@ package lro_model_pkg;
       return result;
     end
 
-    // hash other EtherTypes as zeros
-    result.key = '0;
-    result.steer_known = 1'b1;
-    return result;
+    return other_header(result, addresses, frozen);
   endfunction
 
   // Hold the state of one flow
@@ -383,6 +427,9 @@ package lro_model_pkg;
   endfunction
 
   class lro_model;
+    // hash non-IP headers over zeros, as release 1.1 does
+    logic        hash_frozen;
+
     // hold the registers
     logic [1:0]  control;
     int          limit;
@@ -417,6 +464,7 @@ package lro_model_pkg;
     function new();
       error_limit = 12;
       errors = 0;
+      hash_frozen = 1'b0;
       reset();
     endfunction
 
@@ -454,7 +502,7 @@ package lro_model_pkg;
     function parsed_t accept(logic [511:0] data, logic [63:0] keep, logic [23:0] handle, longint cycle,
                              longint progress, longint time_low, longint time_high, logic probe);
       parsed_t header;
-      header = parse(data, keep);
+      header = parse(data, keep, hash_frozen);
       time_written = 1'b0;
 
       if (header.kind == KIND_CONFIG) begin
@@ -507,9 +555,15 @@ package lro_model_pkg;
                                      REG_BYPASSES, REG_CLOSES_SIZE, REG_CLOSES_GAP, REG_CLOSES_COLLISION,
                                      REG_CLOSES_TIMER, REG_CLOSES_FLUSH};
       response = '{tag: header.tag, address: header.address, opcode: header.opcode[3:0], error: 1'b0,
-                   check: DATA_ANY, data: 32'd0, low: 0, counter: 0, progress: progress};
+                   opcode_known: header.config_present[14], address_known: &header.config_present[16:15],
+                   tag_known: &header.config_present[22:21], check: DATA_ANY, data: 32'd0, low: 0, counter: 0,
+                   progress: progress};
 
-      if (header.opcode != 8'd0 && header.opcode != 8'd1) begin
+      // answer an incomplete packet with error 1 and data 0, and leave the registers alone
+      if (header.config_present != '1) begin
+        response.error = 1'b1;
+        response.check = DATA_EXACT;
+      end else if (header.opcode != 8'd0 && header.opcode != 8'd1) begin
         response.error = 1'b1;
       end else if (!known) begin
         response.error = 1'b1;
@@ -613,6 +667,11 @@ package lro_model_pkg;
       end
       expected = responses.pop_front();
       data = record[RESPONSE_DATA_LSB+:32];
+      if (!(expected.opcode_known && expected.address_known && expected.tag_known)) begin
+        $display("[%0t] response to an incomplete packet: tag %h address %h opcode %0d error %0d data %h", $time,
+                 record[RESPONSE_TAG_LSB+:16], record[RESPONSE_ADDRESS_LSB+:12], record[RESPONSE_OPCODE_LSB+:4],
+                 record[RESPONSE_ERROR], data);
+      end
       shape = record;
       shape[RESPONSE_DATA_LSB+:32] = '0;
       shape[RESPONSE_TAG_LSB+:16] = '0;
@@ -622,8 +681,10 @@ package lro_model_pkg;
       if (shape != 128'd1) begin
         fail($sformatf("response with stray bits %h", record));
       end
-      if (record[RESPONSE_TAG_LSB+:16] != expected.tag || record[RESPONSE_ADDRESS_LSB+:12] != expected.address ||
-          record[RESPONSE_OPCODE_LSB+:4] != expected.opcode || record[RESPONSE_ERROR] != expected.error) begin
+      if ((expected.tag_known && record[RESPONSE_TAG_LSB+:16] != expected.tag) ||
+          (expected.address_known && record[RESPONSE_ADDRESS_LSB+:12] != expected.address) ||
+          (expected.opcode_known && record[RESPONSE_OPCODE_LSB+:4] != expected.opcode) ||
+          record[RESPONSE_ERROR] != expected.error) begin
         fail($sformatf("response tag %h address %h opcode %0d error %0d, expected tag %h address %h opcode %0d error %0d",
                        record[RESPONSE_TAG_LSB+:16], record[RESPONSE_ADDRESS_LSB+:12],
                        record[RESPONSE_OPCODE_LSB+:4], record[RESPONSE_ERROR], expected.tag, expected.address,
diff --git a/tb/lro_packets.sv b/tb/lro_packets.sv
index 457f9b7..b498e85 100644
--- a/tb/lro_packets.sv
+++ b/tb/lro_packets.sv
@@ -39,11 +39,13 @@ package lro_packet_pkg;
 
     // Build an Ethernet header with an optional VLAN tag
     static function void ethernet(ref byte_queue_t bytes, input logic vlan_tagged, input logic [11:0] vlan,
-                                     input logic [15:0] ether_type);
-      push32(bytes, 32'h02_00_00_00);
-      push16(bytes, 16'h00_01);
-      push32(bytes, 32'h02_00_00_00);
-      push16(bytes, 16'h00_02);
+                                     input logic [15:0] ether_type,
+                                     input logic [47:0] destination = 48'h02_00_00_00_00_01,
+                                     input logic [47:0] source = 48'h02_00_00_00_00_02);
+      push32(bytes, destination[47:16]);
+      push16(bytes, destination[15:0]);
+      push32(bytes, source[47:16]);
+      push16(bytes, source[15:0]);
       if (vlan_tagged) begin
         push16(bytes, 16'h8100);
         push16(bytes, {4'h0, vlan});
@@ -187,6 +189,21 @@ package lro_packet_pkg;
       return to_beat(bytes, 64);
     endfunction
 
+    // Build a frame of another EtherType between two MAC addresses
+    static function beat_t mac_frame(logic [47:0] destination, logic [47:0] source, logic [15:0] ether_type,
+                                     logic vlan_tagged = 1'b0, logic [11:0] vlan = 12'd0, int frame_length = 64);
+      byte_queue_t bytes;
+      ethernet(bytes, vlan_tagged, vlan, ether_type, destination, source);
+      while (bytes.size() < 64) bytes.push_back(8'(bytes.size() * 37 + 5));
+      return to_beat(bytes, frame_length);
+    endfunction
+
+    // Clear the keep bits from a byte on and leave the data behind them
+    static function beat_t cut_keep(beat_t beat, int length);
+      for (int k = length; k < 64; k++) beat.keep[k] = 1'b0;
+      return beat;
+    endfunction
+
     static function beat_t double_tag(flow_key_t key);
       byte_queue_t bytes;
       ethernet(bytes, 1'b1, 12'd5, 16'h8100);
diff --git a/tb/lro_tb.sv b/tb/lro_tb.sv
index 918becf..06e911e 100644
--- a/tb/lro_tb.sv
+++ b/tb/lro_tb.sv
@@ -13,8 +13,20 @@ module lro_tb;
     logic        idle;
   } item_t;
 
+  typedef struct {
+    int pair;
+    int position;
+  } pair_header_t;
+
+  typedef struct {
+    string name;
+    int    slice;
+    int    flow;
+  } steer_t;
+
   // read run options
   string  test_name;
+  string  hash_name;
   real    period_ns;
   int     ref_ps;
   int     seed;
@@ -112,6 +124,13 @@ module lro_tb;
   logic         order_enable = 1'b0;
   int           order_slices[$];
 
+  // follow the non-IP headers of each MAC pair and the non-IP check vectors
+  logic         pair_watch = 1'b0;
+  pair_header_t pair_headers[int];
+  int           pair_sent[];
+  int           pair_seen[];
+  steer_t       vector_steer[int];
+
   // track resets
   localparam int READY_EDGE = 260;
   int     ready_edge = READY_EDGE;
@@ -150,6 +169,7 @@ module lro_tb;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("ref_ps=%d", ref_ps)) ref_ps = 6400;
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    if (!$value$plusargs("hash=%s", hash_name)) hash_name = "mac";
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     foreach (ticks_history[i]) ticks_history[i] = 0;
     foreach (accepted_slice[i]) accepted_slice[i] = 0;
@@ -315,6 +335,9 @@ module lro_tb;
         check_pointer(record);
       end
       model.check_record(record, cycle, progress, time_high());
+      if (pair_watch && !record[RECORD_TYPE] && record[RECORD_REASON_LSB+:3] == REASON_BYPASS) begin
+        check_pair_order(record);
+      end
       if (model.time_read && ref_ps > 1000 && cycle - last_tick_cycle > 100 && divider + 100 < 625) begin
         settle_time(model.time_read_value);
       end
@@ -1137,6 +1160,12 @@ module lro_tb;
     send(packet::config_packet(8'd1, REG_TIMEOUT, 32'd3, 16'(next_tag), 1'b1));
     next_tag++;
     config_read(REG_TIMEOUT);
+
+    // end the keep of a write at byte 18, so that its tag is missing
+    note("write with bytes 19 to 22 missing");
+    send(packet::cut_keep(packet::config_packet(8'd1, REG_TIMEOUT, 32'd4, 16'(next_tag)), 19));
+    next_tag++;
+    config_read(REG_TIMEOUT);
     drain_queue();
 
     note("timeout written in traffic");
@@ -1854,7 +1883,11 @@ module lro_tb;
     max_cycles = 250000;
     startup(4096);
 
+    // Run the non-IP traffic first, from the same state and registers as the non_ip run.
+    check_non_ip();
+
     note("back-to-back bypass packets");
+    bypass_first_cycle = -1;
     for (int i = 0; i < 64; i++) send(packet::tcp(table4.key(i % SLICES, 200 + i)));
     while (ingress_queue.size() == 64) @(posedge clk_core);
     first_accept = last_accept_cycle;
@@ -1976,6 +2009,235 @@ module lro_tb;
     finish_run(40000);
   endtask
 
+  // Hold a check vector
+  typedef struct {
+    string       name;
+    beat_t       beat;
+    logic [31:0] hash;
+    int          flow;
+    int          slice;
+    logic [31:0] digest;
+  } vector_t;
+
+  function automatic flow_key_t vector_key(logic v6, logic vlan_tagged, logic [11:0] vlan);
+    flow_key_t key = '0;
+    key.v6 = v6;
+    key.vlan_tagged = vlan_tagged;
+    key.vlan = vlan;
+    key.source = v6 ? 128'h3ffe_2501_0200_1fff_0000_0000_0000_0007 : 128'h4209_95BB;
+    key.destination = v6 ? 128'h3ffe_2501_0200_0003_0000_0000_0000_0001 : 128'hA18E_6450;
+    key.source_port = 16'd2794;
+    key.destination_port = 16'd1766;
+    return key;
+  endfunction
+
+  // Check the model against the check vectors of Lovebird-LRO interface, section Hashes
+  task automatic check_vectors();
+    vector_t vectors[5];
+    parsed_t header;
+    logic [31:0] hash;
+    logic [31:0] digest;
+    vectors[0] = '{name: "IPv4 66.9.149.187:2794 > 161.142.100.80:1766", beat: packet::udp(vector_key(0, 0, 0), 100),
+                   hash: 32'h51CCC178, flow: 376, slice: 2, digest: 32'hEAA969CD};
+    vectors[1] = '{name: "the same on VLAN 10", beat: packet::udp(vector_key(0, 1, 10), 100),
+                   hash: 32'h51CCC178, flow: 376, slice: 2, digest: 32'h7A014967};
+    vectors[2] = '{name: "IPv6 3ffe:2501:200:1fff::7:2794 > 3ffe:2501:200:3::1:1766",
+                   beat: packet::udp(vector_key(1, 0, 0), 100),
+                   hash: 32'h40207D3D, flow: 317, slice: 2, digest: 32'hAB6BD9D4};
+    vectors[3] = '{name: "ARP 00:25:90:12:34:56 > 00:1b:21:3a:4f:50",
+                   beat: packet::mac_frame(48'h00_1b_21_3a_4f_50, 48'h00_25_90_12_34_56, 16'h0806),
+                   hash: 32'hE59D8BBB, flow: 443, slice: 7, digest: 32'h5B0016EF};
+    vectors[4] = '{name: "LLDP 3c:fd:fe:a5:0b:72 > 01:80:c2:00:00:0e",
+                   beat: packet::mac_frame(48'h01_80_c2_00_00_0e, 48'h3c_fd_fe_a5_0b_72, 16'h88CC),
+                   hash: 32'h54AFD3C1, flow: 449, slice: 2, digest: 32'hCD3DECE9};
+
+    // compare the model with the vectors
+    foreach (vectors[i]) begin
+      header = parse(vectors[i].beat.data, vectors[i].beat.keep);
+      hash = key_hash(header.key);
+      digest = key_digest(header.key);
+      note($sformatf("vector %s: hash %h, flow %0d, slice %0d, digest %h", vectors[i].name, hash, hash[8:0],
+                     hash_slice(hash), digest));
+      if (hash != vectors[i].hash || int'(hash[8:0]) != vectors[i].flow || hash_slice(hash) != vectors[i].slice ||
+          digest != vectors[i].digest) begin
+        fail($sformatf("vector %s: expected hash %h, flow %0d, slice %0d, digest %h", vectors[i].name,
+                       vectors[i].hash, vectors[i].flow, vectors[i].slice, vectors[i].digest));
+      end
+    end
+
+    // send every vector and watch the non-IP ones to their records
+    foreach (vectors[i]) begin
+      if (i >= 3) vector_steer[next_handle] = '{name: vectors[i].name, slice: vectors[i].slice, flow: vectors[i].flow};
+      send(vectors[i].beat);
+    end
+    flush_and_wait("check vectors");
+    foreach (vector_steer[handle]) fail($sformatf("no record of vector %s", vector_steer[handle].name));
+    vector_steer.delete();
+  endtask
+
+  // Check the steering of the non-IP vectors and the order of the headers of each MAC pair
+  function automatic void check_pair_order(logic [127:0] record);
+    int handle = int'(record[RECORD_HANDLE_LSB+:24]);
+    int slice = int'(record[RECORD_SLICE_LSB+:3]);
+    int flow = int'(record[RECORD_FLOW_LSB+:9]);
+    pair_header_t header;
+    if (vector_steer.exists(handle)) begin
+      note($sformatf("vector %s on slice %0d flow %0d", vector_steer[handle].name, slice, flow));
+      if (!model.hash_frozen && (slice != vector_steer[handle].slice || flow != vector_steer[handle].flow)) begin
+        fail($sformatf("vector %s on slice %0d flow %0d, expected slice %0d flow %0d", vector_steer[handle].name,
+                       slice, flow, vector_steer[handle].slice, vector_steer[handle].flow));
+      end
+      vector_steer.delete(handle);
+    end
+    if (!pair_headers.exists(handle)) return;
+    header = pair_headers[handle];
+    pair_headers.delete(handle);
+    if (header.position != pair_seen[header.pair]) begin
+      fail($sformatf("MAC pair %0d: header %0d left after header %0d", header.pair, header.position,
+                     pair_seen[header.pair] - 1));
+    end
+    pair_seen[header.pair] = header.position + 1;
+  endfunction
+
+  // Build non-IP traffic over MAC pairs
+  localparam int MAC_PAIRS = 80;
+  logic [47:0] pair_destination[MAC_PAIRS];
+  logic [47:0] pair_source[MAC_PAIRS];
+  logic [15:0] non_ip_types[7] = '{16'h0806, 16'h88CC, 16'h88F7, 16'h8809, 16'h22F0, 16'h8906, 16'h88A8};
+  int          non_ip_count = 0;
+  int          edge_count = 0;
+
+  function automatic void send_pair(int pair, beat_t beat);
+    pair_headers[next_handle] = '{pair: pair, position: pair_sent[pair]};
+    pair_sent[pair]++;
+    send(beat);
+  endfunction
+
+  function automatic beat_t pair_frame(int pair, logic [15:0] ether_type, logic vlan_tagged, int frame_length = 64);
+    return packet::mac_frame(pair_destination[pair], pair_source[pair], ether_type, vlan_tagged,
+                             12'($urandom_range(4094, 1)), frame_length);
+  endfunction
+
+  // Send an edge case. Those that keep bytes 0 to 11 join their pair's order.
+  function automatic void send_edge(int pair);
+    beat_t beat;
+    case (edge_count % 6)
+      0: begin
+        send(packet::cut_keep(pair_frame(pair, 16'h0806, 1'b0), $urandom_range(11)));
+      end
+      1: begin
+        beat = pair_frame(pair, 16'h88CC, 1'b1);
+        beat.keep[$urandom_range(11)] = 1'b0;
+        beat.keep[$urandom_range(11)] = 1'b0;
+        send(beat);
+      end
+      2: send_pair(pair, pair_frame(pair, CONFIG_ETHERTYPE, 1'b1));
+      3: send_pair(pair, packet::cut_keep(pair_frame(pair, 16'h0800, 1'b1), $urandom_range(17, 14)));
+      4: begin
+        logic [15:0] types[3] = '{16'h0800, 16'h86DD, CONFIG_ETHERTYPE};
+        send_pair(pair, packet::cut_keep(pair_frame(pair, types[$urandom_range(2)], 1'b0), $urandom_range(13, 12)));
+      end
+      default: send_pair(pair, pair_frame(pair, ($urandom_range(1) == 0) ? 16'h8100 : 16'h88A8, 1'b1));
+    endcase
+    edge_count++;
+  endfunction
+
+  function automatic void feed_non_ip(int depth = 4);
+    while (ingress_queue.size() < depth) begin
+      int pair = $urandom_range(MAC_PAIRS - 1);
+      non_ip_count++;
+      if (non_ip_count % 16 == 0) begin
+        send_edge(pair);
+      end else begin
+        send_pair(pair, pair_frame(pair, non_ip_types[$urandom_range(6)], $urandom_range(1) == 1,
+                                   $urandom_range(64, 60)));
+      end
+    end
+  endfunction
+
+  // Offer non-IP headers at one per cycle over many MAC pairs
+  task automatic check_non_ip();
+    longint window_accepts;
+    longint window_slice[SLICES];
+    longint stall_start;
+    int     pairs_used;
+
+    // Give the first eight pairs one destination, so that only the source tells them apart.
+    pair_sent = new[MAC_PAIRS];
+    pair_seen = new[MAC_PAIRS];
+    for (int p = 0; p < MAC_PAIRS; p++) begin
+      pair_destination[p] = (p < 8) ? 48'hFF_FF_FF_FF_FF_FF : {16'($urandom), 32'($urandom)};
+      pair_source[p] = {24'h00_1B_21, 8'(p), 16'($urandom)};
+      pair_sent[p] = 0;
+      pair_seen[p] = 0;
+    end
+    pair_watch = 1'b1;
+    check_vectors();
+
+    note($sformatf("one non-IP header per cycle over %0d MAC pairs", MAC_PAIRS));
+    ingress_rate = 1000;
+    repeat (512) begin
+      feed_non_ip();
+      @(posedge clk_core);
+    end
+    window_accepts = accepted_total;
+    window_slice = accepted_slice;
+    repeat (4096) begin
+      feed_non_ip();
+      @(posedge clk_core);
+    end
+    window_accepts = accepted_total - window_accepts;
+    foreach (window_slice[s]) window_slice[s] = accepted_slice[s] - window_slice[s];
+    note($sformatf("window: %0d headers accepted, %0d edge cases sent so far", window_accepts, edge_count));
+    note($sformatf("window headers per slice: %0d %0d %0d %0d %0d %0d %0d %0d", window_slice[0], window_slice[1],
+                   window_slice[2], window_slice[3], window_slice[4], window_slice[5], window_slice[6],
+                   window_slice[7]));
+    figure("non_ip_headers_per_kcycle", window_accepts * 1000 / 4096);
+
+    // check the spread, which the frozen hash puts on slice 0 alone
+    if (!model.hash_frozen) begin
+      foreach (window_slice[s]) begin
+        if (window_slice[s] == 0) fail($sformatf("slice %0d took no non-IP header in the window", s));
+      end
+    end
+
+    // hold the stream with headers of many MAC pairs waiting
+    note("non-IP headers held behind a stalled descriptor stream");
+    ready_force_low = 1'b1;
+    stall_start = cycle;
+    while (cycle - last_accept_cycle < 100 && cycle - stall_start < 5000) begin
+      feed_non_ip();
+      @(posedge clk_core);
+    end
+    if (cycle - last_accept_cycle < 100) fail("ingress did not hold while descriptor_ready was low");
+    ready_force_low = 1'b0;
+    repeat (1000) begin
+      feed_non_ip();
+      @(posedge clk_core);
+    end
+
+    drain_queue();
+    wait_drained(20000);
+    if (!model.drained()) fail($sformatf("non-IP traffic not drained, %0d flows open", model.open_flows()));
+    pair_watch = 1'b0;
+    pairs_used = 0;
+    for (int p = 0; p < MAC_PAIRS; p++) begin
+      if (pair_sent[p] > 0) pairs_used++;
+      if (pair_seen[p] != pair_sent[p]) begin
+        fail($sformatf("MAC pair %0d: %0d of %0d headers left", p, pair_seen[p], pair_sent[p]));
+      end
+    end
+    note($sformatf("%0d MAC pairs in use, every header of each left in order", pairs_used));
+    if (pairs_used < 64) fail($sformatf("only %0d MAC pairs in use", pairs_used));
+  endtask
+
+  task automatic run_non_ip();
+    max_cycles = 60000;
+    startup(4096);
+    check_non_ip();
+    finish_run(20000);
+  endtask
+
   initial begin
     model = new();
     table4 = new(1'b0, 32'h0000_0011);
@@ -1983,6 +2245,17 @@ module lro_tb;
     void'($urandom(seed));
     $display("[%0t] %s: seed %0d, core period %0.3f ns, reference period %0d ps", $time, test_name, seed,
              period_ns, ref_ps);
+    case (hash_name)
+      "mac": ;
+      "frozen": begin
+        model.hash_frozen = 1'b1;
+        note("non-IP headers hashed over zeros, as in release 1.1");
+      end
+      default: begin
+        fail($sformatf("unknown hash %s", hash_name));
+        finish_now();
+      end
+    endcase
     case (test_name)
       "workload": run_workload();
       "single_slice": run_single_slice();
@@ -1995,6 +2268,7 @@ module lro_tb;
       "random": run_random(1'b0);
       "wrap": run_random(1'b1);
       "directed": run_directed();
+      "non_ip": run_non_ip();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_now();
