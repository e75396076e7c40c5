# Slice netlist with a slowed path

# Write a copy of the flat timing inputs in which one buffer on the slice's
# worst path between registers is a slow hold buffer, with the same pins, so
# the parasitics still annotate and flat timing must fail on setup.

source flow/setup.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Time the slice on its own parasitics, or on estimates before it is extracted
set spef [file rootname $::env(DATABASE)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# find the first buffer on the worst path between registers
set path_end [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins]] 0]
set buffer ""
foreach pin [[$path_end path] pins] {
  set inst [$pin instance]
  if {[string match BUF* [get_property $inst ref_name]]} {
    set buffer [get_full_name $inst]
    break
  }
}
if {$buffer eq ""} {
  utl::error FLW 20 "no buffer on the worst path to [get_full_name [[$path_end path] pin]]"
}
puts [format "slowing %s on the path to %s, slack %.1f ps" $buffer [get_full_name [[$path_end path] pin]] \
  [sta::time_sta_ui [$path_end slack]]]

# swap it for the slowest buffer of the kit
set slow_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
[[ord::get_db_block] findInst $buffer] swapMaster $slow_master

# write the slice netlist and take the other inputs as they are
set output $::env(OUTPUT)
file mkdir $output/lro_slice $output/lro_top
write_verilog $output/lro_slice/final.v
foreach file {lro_slice/final.spef lro_slice/estimated.spef lro_top/final.v lro_top/final.spef lro_top/estimated.spef} {
  set source [file normalize $::env(SOURCE)/$file]
  file delete $output/$file
  if {[file exists $source]} {
    file link -symbolic $output/$file $source
  }
}
