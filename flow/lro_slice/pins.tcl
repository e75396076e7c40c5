# Slice pins

set die_box [$block getDieArea]
set die_width [ord::dbu_to_microns [$die_box dx]]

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

# put one group of ports on a span of the north edge, given in fractions of its width
proc north_pins {patterns from to} {
  set span "[format %.3f [expr {$from * $::die_width}]]-[format %.3f [expr {$to * $::die_width}]]"
  set_io_pin_constraint -region top:$span -pin_names [port_names $patterns] -group -order
}

# The inserts arrive from the west along the spine and descriptors leave to
# the east, so the edge carries, west to east, the insert port over the bank 0
# side, the clock and control ports in the middle, then descriptors and refill.
north_pins {insert_*} 0.08 0.44
north_pins {time_* config_* status_* scan_in* rst_core_n} 0.44 0.495
north_pins {clk_core} 0.495 0.505
north_pins {scan_en test_mode scan_out*} 0.505 0.56
north_pins {descriptor_*} 0.56 0.84
north_pins {refill_*} 0.84 0.94
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
