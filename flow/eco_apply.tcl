# Timing ECO applied to the routed database

source flow/corners.tcl
read_db $build/route.odb
set block [ord::get_db_block]

# swap the cells that the ECO chose, with the router tracking them
global_route -start_incremental
set swaps [open $build/eco_swaps.txt]
set count 0
foreach line [split [string trim [read $swaps]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 7 "cannot swap $name to $master_name"
  }
  incr count
}
close $swaps
puts "eco: $count cells swapped"

write_db $build/eco_swapped.odb

# the top's netlist for flat timing ahead of the hold repair
if {$level eq "lro_top"} {
  write_verilog $build/eco_swapped.v
}
