# Placement reports

set block [ord::get_db_block]
set timing_report $build/reports/place_timing.txt
set area_report $build/reports/place_area.txt

# pins of the instances of some masters, by pin name pattern
proc macro_pins {master_pattern pin_patterns} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $master_pattern" *] {
    foreach pattern $pin_patterns {
      lappend pins {*}[get_pins -quiet [get_full_name $cell]/$pattern]
    }
  }
  return $pins
}

utl::teeFileBegin $timing_report

# summary at the slow corner
puts "corner $corner, after detailed placement"
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# bank loop, SRAM read data to SRAM write data
set bank_outputs [macro_pins fakeram_256x128 {rd_out*}]
set bank_inputs [macro_pins fakeram_256x128 {wd_in*}]
if {[llength $bank_outputs] > 0} {
  puts "\nbank loop"
  report_checks -path_delay max -through $bank_outputs -to $bank_inputs -fields {fanout} -digits 1
  report_checks -path_delay max -through $bank_outputs -to $bank_inputs -group_path_count 10 \
    -endpoint_path_count 1 -format end -digits 1
}

# enables and addresses of every SRAM
set sram_controls [macro_pins fakeram* {ce_in we_in addr_in*}]
if {[llength $sram_controls] > 0} {
  puts "\nSRAM enables and addresses"
  report_checks -path_delay max -to $sram_controls -fields {fanout} -digits 1
  report_checks -path_delay max -to $sram_controls -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1
}

# slice status to the slice clock gates
set busy_pins [macro_pins lro_slice {status_busy}]
if {[llength $busy_pins] > 0} {
  puts "\ngate enable"
  set gate_enables [macro_pins ICG* {ENA}]
  report_checks -path_delay max -through $busy_pins -to $gate_enables -fields {fanout} -digits 1
  report_checks -path_delay max -through $busy_pins -to $gate_enables -group_path_count 8 \
    -endpoint_path_count 1 -format end -digits 1
}

# worst paths overall
puts "\nworst paths"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout} -digits 1

utl::teeFileEnd

# count cells by threshold voltage and sum the areas
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cell_um2 0.0
set macro_um2 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
    continue
  }
  set cell_um2 [expr {$cell_um2 + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  switch -glob [$master getName] {
    *_SL {dict incr counts SLVT}
    *_L {dict incr counts LVT}
    *_R {dict incr counts RVT}
    default {dict incr counts other}
  }
}
set core_box [$block getCoreArea]
set core_um2 [expr {[$core_box dx] * [$core_box dy] / 1e6}]
set report [open $area_report w]
puts $report "cells $cells (taps excluded)"
dict for {vt count} $counts {
  puts $report [format "%-5s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report [format "cell area %.1f um2, macros %.1f um2, core %.1f um2" $cell_um2 $macro_um2 $core_um2]
puts $report [format "utilization %.1f%% of core less macros" [expr {100 * $cell_um2 / ($core_um2 - $macro_um2)}]]
close $report
puts [exec cat $area_report]
