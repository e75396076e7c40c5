# Floorplan

source flow/setup.tcl

# read technology, cells, macros and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/synth.v
link_design $top
source flow/timing.tcl
set block [ord::get_db_block]

# size die and core
source flow/$level/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Join the scan enables of flops and clock gates to scan_en, and give each scan
# input its own flop's output until the chains are stitched, so that placement
# sees the scan mux and the enable tree.
set scan_enable [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICG* $master]} {
    continue
  }
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  if {[string match SDFH* $master]} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
  }
  incr joined
}
puts "floorplan: $joined scan enables joined"

# remove tie cells left without loads
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}

# place macros, blockages and pins
source flow/$level/macros.tcl
source flow/$level/pins.tcl

# cut rows around macros and insert taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# build the power grid
source flow/$level/pdn.tcl
pdngen
global_connect

# report area and utilization
set core_box [$block getCoreArea]
set core_um2 [expr {[$core_box dx] * [$core_box dy] / 1e6}]
set macro_um2 0.0
set cell_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}
set report [open $build/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" [lindex $die_area 2] [lindex $die_area 3]]
puts $report [format "core %.3f x %.3f um, %.1f um2" [ord::dbu_to_microns [$core_box dx]] \
  [ord::dbu_to_microns [$core_box dy]] $core_um2]
puts $report [format "macros %.1f um2" $macro_um2]
puts $report [format "cells and taps %.1f um2" $cell_um2]
puts $report [format "utilization %.1f%% of core less macros" [expr {100 * $cell_um2 / ($core_um2 - $macro_um2)}]]
close $report
puts [exec cat $build/reports/floorplan.txt]

write_db $build/floorplan.odb
write_digest floorplan
