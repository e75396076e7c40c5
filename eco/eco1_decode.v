// EtherType decode of ECO 1
module eco1_decode (
  input  [15:0] outer_n,
  input  [15:0] inner_n,
  input         keep13_n,
  input         keep17_n,
  input  [11:0] keep_n,
  output [11:0] use_n
);

  // The ingress flops give inverted outputs only.
  wire [15:0] outer = ~outer_n;
  wire [15:0] inner = ~inner_n;

  // classify as the parse stage does
  wire vlan_tagged = !keep13_n && outer == 16'h8100;
  wire ip_outer = !keep13_n && (outer == 16'h0800 || outer == 16'h86DD);
  wire ip_inner = !keep17_n && (inner == 16'h0800 || inner == 16'h86DD);
  wire configuration = !keep13_n && outer == 16'h88B5;
  wire other = !(vlan_tagged ? ip_inner : ip_outer) && !configuration;

  // select the MAC address bytes that are present
  assign use_n = ~({12{other}} & ~keep_n);

endmodule
