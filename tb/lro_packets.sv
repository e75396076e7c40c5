// Ingress packet builder
package lro_packet_pkg;
  import lro_pkg::*;
  import lro_model_pkg::*;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
  } beat_t;

  typedef logic [7:0] byte_queue_t[$];

  // Keep the frame builders in a class, so that the simulator compiles each once instead of
  // inlining it at every call.
  class packet;
    // Turn a frame of the given length into one beat
    static function beat_t to_beat(byte_queue_t bytes, int frame_length);
      beat_t beat;
      beat.data = '0;
      beat.keep = '0;
      for (int k = 0; k < 64; k++) begin
        if (k < frame_length) begin
          beat.keep[k] = 1'b1;
          if (k < bytes.size()) beat.data[8*k+:8] = bytes[k];
        end
      end
      return beat;
    endfunction

    static function void push16(ref byte_queue_t bytes, input logic [15:0] value);
      bytes.push_back(value[15:8]);
      bytes.push_back(value[7:0]);
    endfunction

    static function void push32(ref byte_queue_t bytes, input logic [31:0] value);
      push16(bytes, value[31:16]);
      push16(bytes, value[15:0]);
    endfunction

    // Build an Ethernet header with an optional VLAN tag
    static function void ethernet(ref byte_queue_t bytes, input logic vlan_tagged, input logic [11:0] vlan,
                                     input logic [15:0] ether_type);
      push32(bytes, 32'h02_00_00_00);
      push16(bytes, 16'h00_01);
      push32(bytes, 32'h02_00_00_00);
      push16(bytes, 16'h00_02);
      if (vlan_tagged) begin
        push16(bytes, 16'h8100);
        push16(bytes, {4'h0, vlan});
      end
      push16(bytes, ether_type);
    endfunction

    static function void ipv4(ref byte_queue_t bytes, input flow_key_t key, input logic [7:0] protocol,
                                 input int total, input logic [15:0] fragment);
      bytes.push_back(8'h45);
      bytes.push_back(8'h00);
      push16(bytes, (total > 65535) ? 16'hFFFF : total[15:0]);
      push16(bytes, 16'h1234);
      push16(bytes, fragment);
      bytes.push_back(8'd64);
      bytes.push_back(protocol);
      push16(bytes, 16'h0000);
      push32(bytes, key.source[31:0]);
      push32(bytes, key.destination[31:0]);
    endfunction

    static function void rtp_or_zero(ref byte_queue_t bytes, input logic rtp, input logic [15:0] serial);
      if (rtp) begin
        bytes.push_back(8'h80);
        bytes.push_back(8'd96);
        push16(bytes, serial);
        push32(bytes, 32'h0001_0000 + serial);
        push32(bytes, 32'h5EED_0001);
      end else begin
        for (int k = 0; k < 12; k++) bytes.push_back(8'h00);
      end
    endfunction

    // Build UDP over IPv4, or IPv6 when the key says so
    static function beat_t udp(flow_key_t key, int length, logic rtp = 1'b0, logic [15:0] serial = 16'd0);
      byte_queue_t bytes;
      int header;
      if (key.v6) begin
        ethernet(bytes, key.vlan_tagged, key.vlan, 16'h86DD);
        push32(bytes, 32'h6000_0000);
        push16(bytes, 16'(length + 8));
        bytes.push_back(8'd17);
        bytes.push_back(8'd64);
        for (int k = 0; k < 16; k++) bytes.push_back(key.source[127-8*k-:8]);
        for (int k = 0; k < 16; k++) bytes.push_back(key.destination[127-8*k-:8]);
        header = bytes.size() + 8;
      end else begin
        ethernet(bytes, key.vlan_tagged, key.vlan, 16'h0800);
        ipv4(bytes, key, 8'd17, 28 + length, 16'h0000);
        header = bytes.size() + 8;
      end
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      push16(bytes, 16'(length + 8));
      push16(bytes, 16'h0000);
      rtp_or_zero(bytes, rtp, serial);
      return to_beat(bytes, header + length);
    endfunction

    // Build UDP with a length below the header size
    static function beat_t udp_short(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, key.vlan_tagged, key.vlan, 16'h0800);
      ipv4(bytes, key, 8'd17, 40, 16'h0000);
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      push16(bytes, 16'd4);
      push16(bytes, 16'h0000);
      return to_beat(bytes, 60);
    endfunction

    static function beat_t tcp(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, key.vlan_tagged, key.vlan, 16'h0800);
      ipv4(bytes, key, 8'd6, 40 + 200, 16'h4000);
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      push32(bytes, 32'h0000_1000);
      push32(bytes, 32'h0000_0000);
      push16(bytes, 16'h5018);
      push16(bytes, 16'hFFFF);
      push32(bytes, 32'h0);
      return to_beat(bytes, 14 + 240);
    endfunction

    static function beat_t fragment(flow_key_t key, logic more, int offset);
      byte_queue_t bytes;
      ethernet(bytes, key.vlan_tagged, key.vlan, 16'h0800);
      ipv4(bytes, key, 8'd17, 20 + 600, {2'b00, more, 13'(offset)});
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      push16(bytes, 16'd1008);
      push16(bytes, 16'h0000);
      rtp_or_zero(bytes, 1'b0, 16'd0);
      return to_beat(bytes, 14 + 620);
    endfunction

    static function beat_t icmp(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, 1'b0, 12'd0, 16'h0800);
      ipv4(bytes, key, 8'd1, 84, 16'h0000);
      push32(bytes, 32'h0800_F7FF);
      push32(bytes, 32'h0001_0001);
      rtp_or_zero(bytes, 1'b0, 16'd0);
      return to_beat(bytes, 98);
    endfunction

    // Build IPv4 with one word of options
    static function beat_t options(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, 1'b0, 12'd0, 16'h0800);
      ipv4(bytes, key, 8'd17, 24 + 8 + 100, 16'h0000);
      bytes[14] = 8'h46;
      push32(bytes, 32'h0101_0101);
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      push16(bytes, 16'd108);
      push16(bytes, 16'h0000);
      return to_beat(bytes, 14 + 132);
    endfunction

    // Build IPv6 with a hop-by-hop header first
    static function beat_t extension(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, 1'b0, 12'd0, 16'h86DD);
      push32(bytes, 32'h6000_0000);
      push16(bytes, 16'd116);
      bytes.push_back(8'd0);
      bytes.push_back(8'd64);
      for (int k = 0; k < 16; k++) bytes.push_back(key.source[127-8*k-:8]);
      for (int k = 0; k < 16; k++) bytes.push_back(key.destination[127-8*k-:8]);
      push32(bytes, 32'h1100_0000);
      push32(bytes, 32'h0);
      return to_beat(bytes, 54 + 116);
    endfunction

    static function beat_t non_ip(logic [15:0] ether_type, logic vlan_tagged);
      byte_queue_t bytes;
      ethernet(bytes, vlan_tagged, 12'd7, ether_type);
      for (int k = 0; k < 28; k++) bytes.push_back(8'(k + 1));
      return to_beat(bytes, 64);
    endfunction

    static function beat_t double_tag(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, 1'b1, 12'd5, 16'h8100);
      push16(bytes, 16'd6);
      push16(bytes, 16'h0800);
      ipv4(bytes, key, 8'd17, 128, 16'h0000);
      push16(bytes, key.source_port);
      push16(bytes, key.destination_port);
      return to_beat(bytes, 14 + 8 + 128);
    endfunction

    // Cut a frame short inside the IPv4 header
    static function beat_t truncated(flow_key_t key);
      byte_queue_t bytes;
      ethernet(bytes, 1'b0, 12'd0, 16'h0800);
      ipv4(bytes, key, 8'd17, 200, 16'h0000);
      return to_beat(bytes, 30);
    endfunction

    static function beat_t config_packet(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
                                            logic [15:0] tag, logic vlan_tagged = 1'b0);
      byte_queue_t bytes;
      ethernet(bytes, vlan_tagged, 12'd9, CONFIG_ETHERTYPE);
      bytes.push_back(opcode);
      push16(bytes, address);
      push32(bytes, data);
      push16(bytes, tag);
      while (bytes.size() < 60) bytes.push_back(8'h00);
      return to_beat(bytes, 60);
    endfunction
  endclass

  // Find keys that land on every slice and flow index
  class flow_table;
    flow_key_t first[SLICES*FLOWS];
    flow_key_t second[SLICES*FLOWS];
    int        hits[SLICES*FLOWS];

    function new(logic v6, logic [31:0] salt);
      flow_key_t key;
      logic [31:0] base;
      logic [31:0] column[16];
      logic [31:0] hash;
      logic [15:0] port;
      logic [15:0] gray;
      int target;
      int missing;

      foreach (hits[i]) hits[i] = 0;
      key = '0;
      key.v6 = v6;
      for (int round = 0; round < 8; round++) begin
        key.source = v6 ? {96'h2001_0db8_0000_0000_0000_0000, salt} : {96'd0, 32'h0A00_0000 | salt[23:0]};
        key.destination = v6 ? {96'h2001_0db8_0000_0000_0000_0001, 32'h0000_0002} : {96'd0, 32'hC0A8_0102};
        key.source_port = 16'd5000 + 16'(round);
        key.destination_port = 16'd0;
        base = key_hash(key);
        for (int b = 0; b < 16; b++) begin
          key.destination_port = 16'd1 << b;
          column[b] = key_hash(key) ^ base;
        end
        hash = base;
        gray = 16'd0;
        for (int step = 1; step < 65536; step++) begin
          port = 16'(step) ^ (16'(step) >> 1);
          for (int b = 0; b < 16; b++) begin
            if (port[b] != gray[b]) hash ^= column[b];
          end
          gray = port;
          if (port < 16'd1024) continue;
          target = hash_slice(hash) * FLOWS + int'(hash[8:0]);
          key.destination_port = port;
          if (hits[target] == 0) first[target] = key;
          if (hits[target] == 1) second[target] = key;
          hits[target]++;
        end
        missing = 0;
        foreach (hits[i]) if (hits[i] < 2) missing++;
        if (missing == 0) break;
        salt = salt + 32'd1;
      end
      foreach (hits[i]) begin
        if (hits[i] < 2) $fatal(1, "flow table misses slice %0d flow %0d", i / FLOWS, i % FLOWS);
      end
    endfunction

    function flow_key_t key(int slice, int flow, int which = 0);
      return (which == 0) ? first[slice*FLOWS+flow] : second[slice*FLOWS+flow];
    endfunction
  endclass

endpackage
