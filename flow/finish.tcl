# Fill and hand-off files

source flow/corners.tcl
read_db $build/eco.odb

# fill every free site and connect the fill to the grid
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database and the DEF before extraction, which drops the router's
# patches from the wiring.
write_db $build/final.odb
write_digest final
write_def $build/final.def
write_verilog $build/final.v

# extract parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef

# time the routed block at each corner on the extracted wires
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set timing_report $build/reports/final_timing.txt
utl::teeFileBegin $timing_report
foreach corner $corners {
  puts "corner $corner, routed and extracted"
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1
utl::teeFileEnd
