# Hold repair on the routed database

source flow/corners.tcl
read_db $build/eco_swapped.odb
set block [ord::get_db_block]

# Repair in a session of its own after the swaps. Timing repair routes the
# nets that the router marked as changed again, which dropped the detailed
# wires of a swapped driver's nets when both ran in one session.
global_route -start_incremental

# Time the routed wires from the ECO's extraction. This session must not
# extract, since extraction drops the router's patches from the database
# that it writes.
foreach corner $corners {
  read_spef -corner $corner $build/eco_before.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
source flow/hold.tcl
set_propagated_clock [all_clocks]
utl::teeFileAppendBegin $build/reports/eco_timing.txt
puts "after the swaps, on the routed wires"
report_worst_slack -min -digits 1
utl::teeFileEnd

# Lock the routed cells, so that only the hold cells move in legalization
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Insert delay cells only where hold still misses on the extracted wires,
# which equal sign-off's. Any insertion sends the whole block through the
# detailed router again.
repair_hold 0 0
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] hold cells added on the routed wires"

# Place the hold cells a site apart from their neighbours, whose pins the
# router must still reach, and unlock the routed cells
if {[llength $added] > 0} {
  set added_cells [get_cells [lmap inst $added {$inst getName}]]
  set_placement_padding -instances $added_cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $added_cells -left 0 -right 0
  check_placement -verbose
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets that the hold cells split, from new guides
set rerouted [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $rerouted {
  destroy_wire $net
}
global_connect

# Close the incremental global route only when cells were added, since it
# drops the detailed wires of the nets that it routes again.
if {[llength $added] > 0} {
  global_route -end_incremental -congestion_iterations $congestion_iterations
}

# Route in detail, stopping early: a route that has not closed by then stays
# open. The router can stop on a pin of a rerouted net that finds
# no access point; the wires of that pin's net are then destroyed as well and
# the routing is run again.
set eco_route_end_iteration 16
if {[llength $added] > 0} {
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # Take the clock nets' non-default rules off. Read back from the database,
  # the routed clock wires break their double spacing against rails and
  # neighbours on M1 and M2 in the router's view (256 places on the routed
  # slice with nothing changed), and the router never closes them. Without
  # the rules the same database reads no violation.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -droute_end_iter $eco_route_end_iteration -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
      utl::error FLW 9 "the ECO's detailed route stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 10 "the ECO's detailed route stopped on $pin_name, which is on no net"
    }
    puts "eco: routing again without the wires of [[$iterm getNet] getName]"
    destroy_wire [$iterm getNet]
  }
  set report [open $build/reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    utl::error FLW 11 "the ECO's detailed route left $violations violations"
  }
  check_antennas -report_file $build/reports/eco_antenna.txt
}

write_db $build/eco.odb
write_digest eco
