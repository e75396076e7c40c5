# Top netlist and estimated parasitics of a stage before routing

source flow/setup.tcl
read_db $build/$::env(STAGE).odb
source flow/timing.tcl
set_propagated_clock [all_clocks]

# estimate the wires from placement, the clock on M5 as the tree stage does
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
write_verilog $::env(TOP_NETLIST)
puts "power stage: $::env(STAGE) of [file tail $build], [llength [get_cells *]] cells written"
