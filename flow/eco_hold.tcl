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

# Flat timing of the whole block can count the port budgets from another
# register than this session does, since the constraints' mean clock arrival
# then takes in the slices' registers too. An input path can so meet hold here
# and miss it flat: the release 1.1 candidate read +4.2 ps at the top and
# -5.9 ps flat at u_front/ingress_data[483]_reg/D. Flat timing of this
# database, run before this session, lists the top's endpoints below the ECO
# margin. Each gets delay cells in front of its pin until the slack here has
# risen by what flat timing lacked.
proc flat_hold_misses {file limit} {
  set worst [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      utl::error FLW 11 "unreadable line in $file: $line"
    }
    lassign $line where pin_name slack
    if {$where ne "top" || $slack >= $limit} {
      continue
    }
    if {![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name]} {
      dict set worst $pin_name $slack
    }
  }
  close $channel
  return $worst
}
proc pin_hold_slack {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay min] 0]
  return [sta::time_sta_ui [$path_end slack]]
}
# Name a delay cell as the resizer names its hold cells, after the highest
# number in use, so that the cell counts and the hold-cell sort take it in
proc next_hold_name {block} {
  set highest 0
  foreach inst [$block getInsts] {
    if {[regexp {(?:^|/)hold([0-9]+)$} [$inst getName] -> number] && $number > $highest} {
      set highest $number
    }
  }
  return [expr {$highest + 1}]
}
# The hold cell nearest the endpoint on its worst hold path that has a slower
# threshold voltage of the same footprint, and that master. A swap needs no
# new routing, where an inserted cell sends the block through the router
# again: 73 delay cells at the ingress ports left 25 shorts in the crowded
# west edge of the release 1.1 candidate's top.
proc slower_hold_cell {pin} {
  set path [[lindex [find_timing_paths -to $pin -path_delay min] 0] path]
  foreach path_pin [lreverse [$path pins]] {
    # the path starts at a port, which belongs to no cell
    if {[catch {get_full_name [get_cells -of_objects $path_pin]} name]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {(?:^|/)hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
    if {$slower ne $master && [get_lib_cells -quiet */$slower] ne ""} {
      return [list [$inst getName] $slower]
    }
  }
  return ""
}
if {[info exists ::env(ECO_FLAT_HOLD)]} {
  set flat_swaps 0
  set misses [flat_hold_misses $::env(ECO_FLAT_HOLD) $eco_hold_margin]
  puts "eco: [dict size $misses] top endpoints below $eco_hold_margin ps in flat timing"
  unset_dont_use $hold_delay_cells
  set hold_number [next_hold_name $block]
  set flat_cells 0
  dict for {pin_name flat_slack} $misses {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 12 "flat timing names $pin_name, which this database lacks"
    }
    set start [pin_hold_slack $pin]
    set goal [expr {$start + $eco_hold_margin - $flat_slack}]
    set cell_index 0
    set inserted ""
    while {[pin_hold_slack $pin] < $goal} {
      set slower [slower_hold_cell $pin]
      if {$slower ne ""} {
        replace_cell [lindex $slower 0] [lindex $slower 1]
        incr flat_swaps
      } elseif {$inserted ne "" && $cell_index < [llength $hold_delay_cells] - 1} {
        incr cell_index
        replace_cell $inserted [lindex $hold_delay_cells $cell_index]
      } else {
        if {$flat_cells >= 4 * [dict size $misses]} {
          utl::error FLW 13 "delay cells do not raise the hold slack at $pin_name"
        }
        set net [get_nets -of_objects $pin]
        insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -net [get_full_name $net] \
          -load_pins [list $pin] -buffer_name hold$hold_number -net_name net_hold$hold_number
        incr hold_number
        incr flat_cells
        set cell_index 0
        # the new cell drives the endpoint's pin
        set inserted ""
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
          set inserted [get_full_name [get_cells -of_objects $driver]]
        }
        set inst [$block findInst $inserted]
        if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} {
          utl::error FLW 14 "no delay cell found in front of $pin_name after its insertion"
        }
        $inst setSourceType TIMING
      }
    }
    puts [format "eco: %s flat %.1f ps, here %.1f -> %.1f ps" $pin_name $flat_slack $start [pin_hold_slack $pin]]
  }
  puts "eco: $flat_swaps hold cells swapped to a slower threshold voltage and $flat_cells delay cells added\
    for the flat hold misses"
  set_dont_use $hold_delay_cells
}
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
