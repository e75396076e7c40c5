# Top pins

set spine_middle [expr {$die_height / 2}]

# port names of one group, in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# span of an edge, given as its middle and length
proc span {middle length} {
  return "[format %.3f [expr {$middle - $length / 2}]]-[format %.3f [expr {$middle + $length / 2}]]"
}

# The ingress beat enters on the west edge across the spine, spread over M4
# and M6 since about 600 pins would not fit the spine on one layer.
set_io_pin_constraint -region left:[span $spine_middle 60] -pin_names [port_names {ingress_*}]

# Descriptors and refill leave on the east edge across the spine, below the
# keep-out, with refill to the south of the descriptors.
set_io_pin_constraint -region right:[span [expr {$spine_middle + 9}] 20] -pin_names [port_names {descriptor_*}] \
  -group -order
set_io_pin_constraint -region right:[span [expr {$spine_middle - 10}] 12] -pin_names [port_names {refill_*}] \
  -group -order

# Clocks, resets and test control enter on the south edge at the centre
# line, in the central channel, where the clock rises to the middle of the spine.
set_io_pin_constraint -region bottom:[span [expr {$die_width / 2}] 8] \
  -pin_names [port_names {clk_core clk_ref rst_core_n rst_ref_n scan_* test_mode}] -group

place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0
