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

# master, location and nets of every instance
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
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

# Repair setup, then hold with delay cells, on the extracted wires. The
# margins are smaller than before routing, since these wires are final.
set eco_setup_margin 5
set eco_hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_utilization $repair_max_utilization
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization \
  -max_buffer_percent $hold_max_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement -max_displacement $legalize_displacement
global_connect

# Drop the wires of every net that touches a new, moved, resized or repinned
# instance, so that the router connects them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations $congestion_iterations

# route the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antenna.txt

# report slack after the ECO
time_routed_wires $build/eco_after.spef
utl::teeFileAppendBegin $build/reports/eco_timing.txt
puts "after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
utl::teeFileEnd

write_db $build/eco.odb
