# Detailed route

source flow/corners.tcl
read_db $build/route_global.odb

# route on the global route's guides, within the level's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -droute_end_iter $route_end_iteration -output_drc $build/reports/route_drc.rpt -verbose 1

# check antennas on the routed wires
check_antennas -report_file $build/reports/antenna.txt

write_db $build/route.odb
write_digest route
