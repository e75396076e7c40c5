# Slice views

source flow/setup.tcl
read_db $build/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# write the timing model of this corner, and the abstract once
file mkdir $build/abstract
set model $build/abstract/lro_slice_$corner.lib
write_timing_model -library_name lro_slice_$corner -cell_name lro_slice $model

# The slice has no clock tree yet, so its clock pin would report the delay of
# its unbuffered clock gates as clock tree paths, which the top then takes off
# every output arc while its clocks are ideal. Drop those two groups; the top times the slice with ideal
# clocks, as it does its own registers.
set file [open $model r]
set text [read $file]
close $file
set clock_tree_path {\n +timing\(\) \{\n +timing_sense : positive_unate;\n +timing_type : (?:min|max)_clock_tree_path;\n +cell_rise\(scalar\) \{\n +values\("[0-9.]+"\);\n +\}\n +cell_fall\(scalar\) \{\n +values\("[0-9.]+"\);\n +\}\n +\}}
set dropped [regsub -all $clock_tree_path $text {} text]
set file [open $model w]
puts -nonewline $file $text
close $file
if {[string first clock_tree_path $text] >= 0} {
  utl::error FLW 4 "clock tree paths left in $model"
}
puts "abstract: $dropped clock tree path groups dropped from $model"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/lro_slice.lef
}
