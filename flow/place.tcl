# Placement repair and detailed placement

source flow/setup.tcl
read_db $build/place_global.odb

# Give each load of a tie net its own tie cell where a level asks for it. The
# top's reset synchronizers and slice configuration pins share two tie nets
# that span the die.
if {[info exists tie_separation]} {
  repair_tie_fanout -separation $tie_separation TIEHIx1_ASAP7_75t_L/H
  repair_tie_fanout -separation $tie_separation TIELOx1_ASAP7_75t_L/L
}
source flow/timing.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout with the test controls free, so that
# the scan enable tree is built, then time them held low again. A level can
# ask for margins on the limits, since long nets come out slower once routed.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design {*}[expr {[info exists place_repair_margins] ? $place_repair_margins : {}}]
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# repair setup
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
estimate_parasitics -placement

# legalize and connect new cells to the grid
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

source flow/reports.tcl
write_db $build/place.odb
write_digest place
