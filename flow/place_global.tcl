# Global placement

source flow/setup.tcl
read_db $build/floorplan.odb
source flow/timing.tcl

# Lift the case analysis on the test controls while ports are buffered, so
# that the scan enable gets its buffer like any other input.
set test_controls [get_ports -quiet {scan_en test_mode}]
unset_case_analysis $test_controls
buffer_ports
set_case_analysis 0 $test_controls

# route estimates within the level's layers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# fix the egress stage at its pins where the level names it
if {[info exists egress_cells]} {
  source flow/$level/regions.tcl
}

# place, driven by timing and routability
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# leave the egress stage to legalization and repair
if {[info exists egress_cells]} {
  foreach inst $egress_members {
    $inst setPlacementStatus PLACED
  }
}

# stitch the scan chains by location
source flow/scan.tcl

# connect the buffers that timing-driven placement kept
global_connect
estimate_parasitics -placement

# report the starting slack
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/place_global.odb
write_digest place_global
