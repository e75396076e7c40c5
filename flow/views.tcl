# Routed slice views

source flow/setup.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# write the timing model of this corner, with the tree's insertion delay, and the abstract once
file mkdir $build/views
write_timing_model -library_name lro_slice_$corner -cell_name lro_slice $build/views/lro_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/lro_slice.lef
}
