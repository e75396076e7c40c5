# Slice outline

# sum the standard cell and SRAM areas of the netlist
set cell_um2 0.0
set macro_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } else {
    set cell_um2 [expr {$cell_um2 + $area}]
  }
}

# size of one SRAM master in microns
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size fakeram_256x128] bank_width bank_height
set centre_width [expr {[lindex [master_size fakeram7_256x32] 0] + [lindex [master_size fakeram_256x64] 0]}]

# Size the core so that the cells, grown by repair, the clock tree and hold
# buffers, fill the target share of the core less the SRAMs. The height is
# the banks' with the port band above them, and the width follows from the
# area, but never below what the SRAM columns and their channels need.
set core_um2 [expr {$macro_um2 + $cell_um2 * $cell_growth / $target_utilization}]
set core_height [expr {ceil(($bank_height + $port_band) / 0.54) * 0.54}]
set min_width [expr {2 * $bank_width + $centre_width + 2 * $bank_channel + $timer_channel}]
set core_width [expr {max($core_um2 / $core_height, $min_width)}]
set core_width [expr {ceil($core_width / 1.08) * 1.08}]
set core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set die_area [list 0 0 [expr {2 * $core_margin + $core_width}] [expr {2 * $core_margin + $core_height}]]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.2f x %.2f um (width at least %.2f)" \
  $cell_um2 $macro_um2 $core_width $core_height $min_width]
