# Clock tree report

source flow/corners.tcl
set stage $::env(STAGE)
read_db $build/$stage.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Time the routed database on its extracted wires and earlier ones on estimates.
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# late arrival and slew of the rising clock at every register and SRAM
set corner [lindex $corners 0]
report_worst_slack -max -digits 1
set arrivals {}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    continue
  }
  set arrival [expr {[$path arrival] * 1e12}]
  lappend arrivals $arrival
  dict set sink_arrival [get_full_name $pin] $arrival
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
if {[llength $arrivals] == 0} {
  utl::error FLW 6 "no clocked register found"
}

# summarize insertion delay and skew
set sorted [lsort -real $arrivals]
set low [lindex $sorted 0]
set high [lindex $sorted end]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $build/reports/clock_${stage}_$corner.txt w]
puts $report [format "%s %s: %d sinks, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps, worst clock pin slew %.1f ps at %s" \
  $stage $corner [llength $arrivals] $low $mean $high [expr {$high - $low}] $worst_slew $worst_slew_pin]

# spread of the sinks around the mean, and the SRAMs in it
set bins {}
foreach arrival $arrivals {
  dict incr bins [expr {int(floor(($arrival - $mean) / 20.0)) * 20}]
}
foreach offset [lsort -integer [dict keys $bins]] {
  puts $report [format "  %+5d to %+5d ps from the mean: %d" $offset [expr {$offset + 20}] [dict get $bins $offset]]
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set name [get_full_name $inst]/$sram_clock_pin
  if {[dict exists $sink_arrival $name]} {
    puts $report [format "  %s %.1f ps, %+.1f from the mean" $name [dict get $sink_arrival $name] \
      [expr {[dict get $sink_arrival $name] - $mean}]]
  }
}
close $report
puts [exec cat $build/reports/clock_${stage}_$corner.txt]
