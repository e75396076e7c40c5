diff --git a/rtl/top/lro_top_parse.sv b/rtl/top/lro_top_parse.sv
index dbd1fcb..3e944f4 100644
--- a/rtl/top/lro_top_parse.sv
+++ b/rtl/top/lro_top_parse.sv
@@ -41,6 +41,7 @@ module lro_top_parse
   logic        ipv6_ports;
   logic        ipv4_addresses;
   logic        ipv6_addresses;
+  logic        other;
 
   logic [15:0] ipv4_udp_length;
   logic [15:0] ipv6_udp_length;
@@ -87,12 +88,23 @@ module lro_top_parse
   assign ipv4_ports = ipv4_plain && transport && (vlan_tagged ? keep[41] : keep[37]);
   assign ipv6_ports = ipv6_plain && transport && (vlan_tagged ? keep[61] : keep[57]);
 
+  // Hash any other EtherType over its MAC addresses, so that such traffic spreads over the slices.
+  // A configuration packet keeps a tuple of zeros.
+  assign other = !ipv4 && !ipv6 && !configuration;
+
   // select the tuple, addresses then ports
   for (genvar j = 0; j < 36; j++) begin : g_tuple
     logic [7:0] ipv4_byte;
     logic [7:0] ipv6_byte;
     logic       ipv4_use;
     logic       ipv6_use;
+    logic [7:0] other_byte;
+
+    if (j < 12) begin : g_other_address
+      assign other_byte = {8{other && keep[j]}} & octet[j];
+    end else begin : g_other_none
+      assign other_byte = 8'd0;
+    end
 
     if (j < 8) begin : g_ipv4_address
       assign ipv4_byte = ip[12 + j];
@@ -113,7 +125,7 @@ module lro_top_parse
       assign ipv6_use = ipv6_ports;
     end
 
-    assign tuple[287 - 8*j -: 8] = ({8{ipv4_use}} & ipv4_byte) | ({8{ipv6_use}} & ipv6_byte);
+    assign tuple[287 - 8*j -: 8] = ({8{ipv4_use}} & ipv4_byte) | ({8{ipv6_use}} & ipv6_byte) | other_byte;
   end
 
   // extend the digest input
