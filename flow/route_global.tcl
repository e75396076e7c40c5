# Global route

source flow/corners.tcl
read_db $build/cts.odb

# Mirror cells for shorter wires on the database as read. Run after the
# multi-threaded repair of the same session, optimize_mirroring flipped a few
# different cells in each build from the same inputs.
optimize_mirroring

set ::clock_tree_built 1
source flow/timing.tcl
source flow/hold.tcl
set_propagated_clock [all_clocks]

# route within the level's layers, signals from M2 and the clock from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route and report congestion
global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# Repair on the routes' parasitics. Long nets that the router keeps on M2 and
# M3 are far slower than the placement estimate, and the gated clock branches
# in the bank channels lose the skew that the tree had.
estimate_parasitics -global_routing
if {[info exists route_repair_margins]} {
  # Free the test controls for the repair where a level gives margins, as
  # placement does. Held constant, the scan and test enable nets to the top's
  # moved clock gates kept up to 375 ps of slew.
  set test_controls [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design {*}$route_repair_margins
  set_case_analysis 0 $test_controls
} else {
  repair_design
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization
repair_hold $hold_margin $hold_margin_leaf
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_connect
global_route -end_incremental -congestion_iterations $congestion_iterations
check_placement -verbose

# check antennas on the global routes
check_antennas -report_file $build/reports/antenna_global.txt

# report slack at each corner
estimate_parasitics -global_routing
set timing_report $build/reports/route_global_timing.txt
utl::teeFileBegin $timing_report
foreach corner $corners {
  puts "corner $corner, after global route"
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::teeFileEnd

write_db $build/route_global.odb
write_digest route_global
