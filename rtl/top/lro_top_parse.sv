// Header parser
module lro_top_parse
  import lro_pkg::*;
(
  input  logic [511:0] data,
  input  logic [63:0]  keep,

  output logic [287:0] tuple,
  output logic [15:0]  extension,
  output logic         bypass,
  output logic [15:0]  length,
  output logic         rtp_valid,
  output logic [15:0]  rtp_sequence,

  output logic         configuration,
  output logic         configuration_complete,
  output logic [7:0]   opcode,
  output logic [11:0]  address,
  output logic [15:0]  write_data,
  output logic [15:0]  tag
);

  logic [7:0]  octet [64];
  logic [7:0]  ip [46];
  logic [15:0] outer_type;
  logic [15:0] inner_type;
  logic        vlan_tagged;
  logic [11:0] vlan;
  logic        ipv4;
  logic        ipv6;

  logic [7:0]  version_byte;
  logic [7:0]  flags_byte;
  logic [7:0]  offset_byte;
  logic [7:0]  protocol;
  logic        fragment;
  logic        ipv4_plain;
  logic        ipv6_plain;
  logic        transport;
  logic        ipv4_ports;
  logic        ipv6_ports;
  logic        ipv4_addresses;
  logic        ipv6_addresses;

  logic [15:0] ipv4_udp_length;
  logic [15:0] ipv6_udp_length;
  logic        ipv4_udp;
  logic        ipv6_udp;
  logic [15:0] udp_length;
  logic [1:0]  rtp_version;

  // split the beat into bytes
  for (genvar k = 0; k < 64; k++) begin : g_octet
    assign octet[k] = data[8*k +: 8];
  end

  // find the VLAN tag
  assign outer_type = {octet[12], octet[13]};
  assign inner_type = {octet[16], octet[17]};
  assign vlan_tagged = keep[13] && outer_type == 16'h8100;
  assign vlan = vlan_tagged ? {octet[14][3:0], octet[15]} : 12'd0;

  // compare both type fields at once, then pick
  assign ipv4 = vlan_tagged ? keep[17] && inner_type == 16'h0800 : keep[13] && outer_type == 16'h0800;
  assign ipv6 = vlan_tagged ? keep[17] && inner_type == 16'h86DD : keep[13] && outer_type == 16'h86DD;

  // view the bytes from the IP header on, at byte 14 or 18
  for (genvar k = 0; k < 46; k++) begin : g_ip
    assign ip[k] = vlan_tagged ? octet[18 + k] : octet[14 + k];
  end

  // check the IP header
  assign version_byte = ip[0];
  assign flags_byte = ip[6];
  assign offset_byte = ip[7];
  assign protocol = ip[9];
  assign fragment = flags_byte[5:0] != 6'd0 || offset_byte != 8'd0;
  assign ipv4_plain = ipv4 && version_byte == 8'h45 && !fragment;
  assign ipv6_plain = ipv6 && version_byte[7:4] == 4'd6;

  // IPv6 next header sits where IPv4 keeps its flags
  assign transport = ipv4 ? (protocol == 8'd17 || protocol == 8'd6) : (flags_byte == 8'd17 || flags_byte == 8'd6);

  // choose the fields the hash sees
  assign ipv4_addresses = ipv4 && (vlan_tagged ? keep[37] : keep[33]);
  assign ipv6_addresses = ipv6 && (vlan_tagged ? keep[57] : keep[53]);
  assign ipv4_ports = ipv4_plain && transport && (vlan_tagged ? keep[41] : keep[37]);
  assign ipv6_ports = ipv6_plain && transport && (vlan_tagged ? keep[61] : keep[57]);

  // select the tuple, addresses then ports
  for (genvar j = 0; j < 36; j++) begin : g_tuple
    logic [7:0] ipv4_byte;
    logic [7:0] ipv6_byte;
    logic       ipv4_use;
    logic       ipv6_use;

    if (j < 8) begin : g_ipv4_address
      assign ipv4_byte = ip[12 + j];
      assign ipv4_use = ipv4_addresses;
    end else if (j < 12) begin : g_ipv4_port
      assign ipv4_byte = ip[12 + j];
      assign ipv4_use = ipv4_ports;
    end else begin : g_ipv4_none
      assign ipv4_byte = 8'd0;
      assign ipv4_use = 1'b0;
    end

    if (j < 32) begin : g_ipv6_address
      assign ipv6_byte = ip[8 + j];
      assign ipv6_use = ipv6_addresses;
    end else begin : g_ipv6_port
      assign ipv6_byte = ip[8 + j];
      assign ipv6_use = ipv6_ports;
    end

    assign tuple[287 - 8*j -: 8] = ({8{ipv4_use}} & ipv4_byte) | ({8{ipv6_use}} & ipv6_byte);
  end

  // extend the digest input
  assign extension = {vlan_tagged, ipv6, 2'b00, vlan};

  // find UDP, length field at IP+24 or IP+44
  assign ipv4_udp_length = {ip[24], ip[25]};
  assign ipv6_udp_length = {ip[44], ip[45]};
  assign ipv4_udp = ipv4_plain && protocol == 8'd17 && (vlan_tagged ? keep[43] : keep[39]) && ipv4_udp_length >= 16'd8;
  assign ipv6_udp = ipv6_plain && flags_byte == 8'd17 && (vlan_tagged ? keep[63] : keep[59]) && ipv6_udp_length >= 16'd8;
  assign udp_length = ipv6_udp ? ipv6_udp_length : ipv4_udp_length;
  assign bypass = !ipv4_udp && !ipv6_udp;
  assign length = bypass ? 16'd0 : udp_length - 16'd8;

  // find RTP, visible only behind IPv4
  assign rtp_version = ip[28][7:6];
  assign rtp_valid = ipv4_udp && (vlan_tagged ? keep[49] : keep[45]) && rtp_version == 2'd2;
  assign rtp_sequence = {ip[30], ip[31]};

  // pick out a configuration packet, no register holds more than 16 bits
  assign configuration = keep[13] && outer_type == CONFIG_ETHERTYPE;
  assign configuration_complete = keep[22];
  assign opcode = octet[14];
  assign address = {octet[15][3:0], octet[16]};
  assign write_data = {octet[19], octet[20]};
  assign tag = {octet[21], octet[22]};

endmodule
