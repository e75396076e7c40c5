# ECO 1: non-IP headers hashed over their MAC addresses

source flow/corners.tcl
set eco_build $build
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# Track the netlist edits in the global router, so that only the changed nets
# are routed again.
global_route -start_incremental

# the database's own name for a net or an instance, with or without escapes
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# The register that a port reaches through its hold cells. The ECO reads
# bytes of the ingress register that release 1.1 captures but never uses.
proc port_register {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $port_name]]
  }
  if {$bterm eq "NULL"} {
    utl::error ECO 1 "no port $port_name"
  }
  set registers {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers [list $inst [[$iterm getMTerm] getName]]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $registers] != 1 || [lindex $registers 0 1] ne "D"} {
    utl::error ECO 2 "$port_name reaches [llength $registers] register inputs, not one D pin"
  }
  return [lindex $registers 0 0]
}

# the inverted output of a register, given a net of its own if it drives nothing
proc register_output {inst} {
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL"} {
    utl::error ECO 3 "[$inst getName] has no QN pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_qn_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"]
    $iterm connect $net
  }
  return $net
}

# registers of the data and keep bits, from their ports
set data_n [dict create]
for {set bit 0} {$bit < 144} {incr bit} {
  if {$bit >= 112 && $bit < 128} {
    continue
  }
  dict set data_n $bit [register_output [port_register "ingress_tdata\[$bit\]"]]
}
set keep_n [dict create]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 13 17} {
  dict set keep_n $bit [register_output [port_register "ingress_tkeep\[$bit\]"]]
}
puts "eco1: found the registers of 128 data bits and 14 keep bits from their ports"

# new cells carry the ECO's prefix, so that sign-off can list them
set added {}
proc add_cell {master_name name connections} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 4 "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    utl::error ECO 5 "cannot add $name"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error ECO 6 "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  $inst setSourceType TIMING
  lappend ::added $inst
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error ECO 7 "cannot add net $name"
  }
  return $net
}

# Add the EtherType decode as synthesis mapped it. Its ports are the
# registers' inverted outputs and one select per MAC address byte.
# The type and keep bits also feed the parse logic's slowest paths, so the
# decode reads each through a small buffer of its own and adds one light
# load to the register's output.
set decode_anchors [dict create]
proc decode_input {port net} {
  set buffered [new_net "eco1_decode_in_[regsub -all {[^A-Za-z0-9]+} $port _]"]
  set buffer [add_cell BUFx2_ASAP7_75t_R "eco1_decode_buffer_[regsub -all {[^A-Za-z0-9]+} $port _]" \
    [list A $net Y $buffered]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set ::decode_anchors [$buffer getName] [$iterm getInst]
    }
  }
  dict set ::decode_nets $port $buffered
}
set decode_nets [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
  # outer type is bytes 12 and 13, inner type bytes 16 and 17, first byte on top
  set byte [expr {$bit < 8 ? 1 : 0}]
  decode_input "outer_n\[$bit\]" [dict get $data_n [expr {8 * (12 + $byte) + $bit % 8}]]
  decode_input "inner_n\[$bit\]" [dict get $data_n [expr {8 * (16 + $byte) + $bit % 8}]]
}
decode_input keep13_n [dict get $keep_n 13]
decode_input keep17_n [dict get $keep_n 17]
for {set byte 0} {$byte < 12} {incr byte} {
  dict set decode_nets "keep_n\[$byte\]" [dict get $keep_n $byte]
  dict set decode_nets "use_n\[$byte\]" [new_net "eco1_use_n_$byte"]
}
set decode_cells 0
set channel [open $eco_build/decode.v]
set text [read $channel]
close $channel
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^(/\*.*\*/|module |endmodule|input |output |wire |\);)} $line]} {
    continue
  }
  if {[regexp {^(\S+_ASAP7_75t_[LRS]+) (\S+) \($} $line -> master_name cell]} {
    set connections {}
    continue
  }
  if {[regexp {^\.(\w+)\((\S+?) ?\),?$} $line -> pin net_name]} {
    if {![dict exists $decode_nets $net_name]} {
      dict set decode_nets $net_name [new_net "eco1_decode[string map {_ {}} $net_name]"]
    }
    lappend connections $pin [dict get $decode_nets $net_name]
    if {[string index $line end] ne ","} {
      add_cell $master_name "eco1_decode[string map {_ {}} $cell]" $connections
      incr decode_cells
    }
    continue
  }
  utl::error ECO 8 "unread line in the decode netlist: $line"
}
puts "eco1: $decode_cells cells decode the EtherType"

# Gate each MAC address bit with its byte's select and OR it into the tuple
# bit behind the parse logic. The tuple's address bytes are zero for a
# non-IP header, so the OR changes no IPv4 or IPv6 hash.
proc tuple_net {bit} {
  set net [find_net "u_front/tuple\[$bit\]"]
  if {$net eq "NULL"} {
    utl::error ECO 9 "no net u_front/tuple\[$bit\]"
  }
  return $net
}

# the registers in the fan-in of a net, a few cells deep
proc fanin_registers {net depth} {
  set registers {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers [$inst getName]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $registers]
}

set anchors [dict create]
set removed {}
for {set byte 0} {$byte < 12} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    # byte j of the tuple is bits 287-8j down to 280-8j, most significant bit first
    set tuple_bit [expr {280 - 8 * $byte + $bit}]
    set net [tuple_net $tuple_bit]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error ECO 10 "[$net getName] has no driver"
    }

    # the IPv4 and IPv6 fields of this tuple bit come from packet byte 26 + j
    set source [[port_register "ingress_tdata\[[expr {8 * (26 + $byte) + $bit}]\]"] getName]
    if {[lsearch -exact [fanin_registers $net 8] $source] < 0} {
      utl::error ECO 11 "[$net getName] is not fed by $source"
    }

    set address_bit [new_net "eco1_address_$tuple_bit"]
    set gate [add_cell NOR2x1_ASAP7_75t_L "eco1_address_gate_$tuple_bit" \
      [list A [dict get $decode_nets "use_n\[$byte\]"] B [dict get $data_n [expr {8 * $byte + $bit}]] Y $address_bit]]

    # The parse logic ends each tuple bit in an AO32 gate, which drives about
    # 20 XOR gates. An SLVT AO322 of twice the drive takes its place, with the
    # address bit as its third term, so the parse-to-hash paths gain no stage
    # and the gate's larger inputs cost little. An OR2 follows any other driver.
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    set anchor [list [$driver_inst getLocation] [$driver_inst getOrient]]
    if {[regexp {^AO32x} $driver_master]} {
      set connections {}
      foreach pin {A1 A2 A3 B1 B2} {
        lappend connections $pin [[$driver_inst findITerm $pin] getNet]
      }
      lappend removed [list [$driver_inst getName] $driver_master]
      odb::dbInst_destroy $driver_inst
      set merge [add_cell AO322x2_ASAP7_75t_SL "eco1_tuple_gate_$tuple_bit" \
        [concat $connections [list C1 $address_bit C2 $address_bit Y $net]]]
    } else {
      set parsed [new_net "eco1_parsed_$tuple_bit"]
      $driver disconnect
      $driver connect $parsed
      set merge [add_cell OR2x2_ASAP7_75t_L "eco1_tuple_or_$tuple_bit" [list A $parsed B $address_bit Y $net]]
    }
    dict set anchors [$gate getName] $anchor
    dict set anchors [$merge getName] $anchor
  }
}
puts "eco1: 96 tuple bits gated, [llength $added] cells added, [llength $removed] gates replaced"

# Place each new cell on its anchor, the tuple bit's driver or, for the decode,
# the keep register of byte 13, then legalize the new cells alone.
remove_fillers
set decode_anchor [[lindex [[dict get $keep_n 13] getITerms] 0] getInst]
foreach iterm [[dict get $keep_n 13] getITerms] {
  if {[$iterm isOutputSignal]} {
    set decode_anchor [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set decode_place [list [$decode_anchor getLocation] [$decode_anchor getOrient]]
foreach inst $added {
  set name [$inst getName]
  if {[dict exists $anchors $name]} {
    lassign [dict get $anchors $name] location orient
  } elseif {[dict exists $decode_anchors $name]} {
    set register [dict get $decode_anchors $name]
    lassign [list [$register getLocation] [$register getOrient]] location orient
  } else {
    lassign $decode_place location orient
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
# Keep a site free on each side of a new cell, since the router must still
# reach the pins of its routed neighbours.
set added_cells [get_cells [lmap inst $added {$inst getName}]]
set_placement_padding -instances $added_cells -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
set_placement_padding -instances $added_cells -left 0 -right 0
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $added {
  $inst setPlacementStatus FIRM
}

# Route the nets that the new cells touch, from new guides
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_iterations $congestion_iterations
puts "eco1: [dict size $rerouted] nets routed again"

# Take the clock nets' non-default rules off, as the frozen flow's ECO does,
# since the router reads the routed clock wires as violations under them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# The router can stop on a pin that finds no access point with the wires
# around it. That pin's net then loses its wires too, and the route runs
# again, as in the frozen flow's ECO.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -droute_end_iter 16 -output_drc $eco_build/reports/eco1_route_drc.rpt -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    utl::error ECO 14 "the ECO's detailed route stopped: $message"
  }
  set iterm [$block findITerm [string map {\\ {}} $pin_name]]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 15 "the ECO's detailed route stopped on $pin_name, which is on no net"
  }
  puts "eco1: routing again without the wires of [[$iterm getNet] getName]"
  odb::dbWire_destroy [[$iterm getNet] getWire]
}
set report [open $eco_build/reports/eco1_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco1: detailed route left $violations violations"
if {$violations > 0} {
  utl::error ECO 13 "the ECO's detailed route left $violations violations"
}

# list the new cells for the sign-off configuration and the run record
set listing [open $eco_build/reports/eco1_cells.txt w]
foreach inst $added {
  puts $listing "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach cell $removed {
  puts $listing "removed [join $cell]"
}
close $listing

write_db $eco_build/route.odb
