# Timing ECO on the routed database

source flow/corners.tcl
read_db $build/route.odb
set block [ord::get_db_block]

# time the routed wires at each corner
proc time_routed_wires {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
time_routed_wires $build/eco_before.spef

# master footprint, location and nets of every instance
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] \
      [$inst getOrient] $nets [$master getName]]
  }
  return $state
}
set before [instance_state $block]

utl::teeFileBegin $build/reports/eco_timing.txt
puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::teeFileEnd

# Repair setup only by swapping cells for others of the same footprint, in
# practice another threshold voltage, so that no wire has to change. A rerouting
# ECO on the routed slice rerouted every net and ended with 280,000 violations.
# The router must track the swaps, or swapMaster crashes in its callback.
set eco_setup_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence vt_swap -skip_pin_swap \
  -skip_last_gasp

# Swap each clock gate whose enable still misses setup to the SLVT gate of
# the same size, whose enable setup is about 20 ps shorter at SS, and each
# scan lockup latch that launches a failing path to the SLVT latch. A lockup
# latch opens on the falling edge and feeds the next chain segment within
# half a cycle; timing repair leaves latches alone.
set fast_swaps {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 200 \
                -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[string first / [get_full_name $endpoint]] >= 0} {
    set iterm [sta::sta_to_db_pin $endpoint]
    if {[[$iterm getMTerm] getName] eq "ENA"} {
      lappend fast_swaps [[$iterm getInst] getName]
    }
  }
  set startpoint [get_property $path startpoint]
  if {[string first / [get_full_name $startpoint]] >= 0} {
    set inst [[sta::sta_to_db_pin $startpoint] getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend fast_swaps [$inst getName]
    }
  }
}
foreach name [lsort -unique $fast_swaps] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {[regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL fast_name]} {
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast ne "NULL" && [$fast getWidth] == [$master getWidth]} {
      $inst swapMaster $fast
    }
  }
}
puts "eco: [llength [lsort -unique $fast_swaps]] clock gates and lockup latches swapped to SLVT for setup"

# Slow the data paths that meet hold by less than the ECO's margin at the
# fast corner, by swapping their logic to a slower threshold voltage where the
# cell's setup slack allows it. Hold cells go in after the swaps, in a session
# of its own. The pins are collected before any slack is asked for, since a
# timing update frees the paths.
set eco_hold_setup_floor 40
set hold_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set outputs {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
        lappend outputs [get_full_name $pin]
      }
    }
  }
  set swapped 0
  foreach name [lsort -unique $outputs] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[get_property $pin slack_max] < $eco_hold_setup_floor} {
      continue
    }
    set slow_name [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} [$master getName]]
    set slow [[ord::get_db] findMaster $slow_name]
    if {$slow_name ne [$master getName] && $slow ne "NULL" && [$slow getWidth] == [$master getWidth]} {
      $inst swapMaster $slow
      incr swapped
    }
  }
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold"

# Swap the driver of every pin over its slew limit to SLVT, which has the
# same footprint and a faster edge, since rebuffering would move wires.
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_report [utl::teeStringEnd]
set slew_swaps 0
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::error FLW 8 "no pin $pin_name in the slew report"
  }
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL fast_name]} {
    continue
  }
  set fast [[ord::get_db] findMaster $fast_name]
  if {$fast ne "NULL" && [$fast getWidth] == [$master getWidth]} {
    $inst swapMaster $fast
    incr slew_swaps
  }
}
puts "eco: $slew_swaps drivers swapped to SLVT for slew"

# stop if any instance was added, moved or joined to other nets
set changed {}
dict for {name state} [instance_state $block] {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 4] ne [lrange $state 0 4]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 6 "the ECO changed the layout of [llength $changed] instances: [lrange $changed 0 9]"
}

# Write the swaps for a session of their own on the routed database, since
# extraction has dropped the router's patches from this one.
set swaps [open $build/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before [$inst getName]] 5] ne $master} {
    puts $swaps "[$inst getName] $master"
  }
}
close $swaps
puts "eco: [llength [split [string trim [exec cat $build/eco_swaps.txt]] \n]] cells to swap"

# report slack after the swaps; the timer's worst-slack record is not renewed
# by swapMaster on hold paths, so recompute the required times first
sta::find_requireds
utl::teeFileAppendBegin $build/reports/eco_timing.txt
puts "after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -fields {fanout} -digits 1
utl::teeFileEnd
