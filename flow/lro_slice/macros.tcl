# Slice macros

set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set site_width 0.054
set row_height 0.27

# find the instances of one SRAM master, in name order
proc sram_instances {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# place one SRAM near a corner given on the site grid; place_macro then puts its pins on track
proc place_sram {name x y orientation} {
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + round(($y - $::core_bottom) / $::row_height) * $::row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "macros: %-40s %-3s at %.3f %.3f" $name $orientation $x $y]
}

set banks [sram_instances fakeram_256x128]
set ring [sram_instances fakeram_256x64]
set wheel0 [sram_instances fakeram7_256x32]
set wheel1 [sram_instances fakeram7_64x28]
if {[llength $banks] != 2 || [llength $ring] != 1 || [llength $wheel0] != 1 || [llength $wheel1] != 1} {
  utl::error FLW 2 "slice SRAMs not found as expected: $banks $ring $wheel0 $wheel1"
}
set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set ring_width [ord::dbu_to_microns [[[$block findInst $ring] getMaster] getWidth]]
set ring_height [ord::dbu_to_microns [[[$block findInst $ring] getMaster] getHeight]]
set wheel0_width [ord::dbu_to_microns [[[$block findInst $wheel0] getMaster] getWidth]]

# Put the banks in the south corners, flush with the core edges so that no
# short row is left beside them, with their pin columns facing each other
# across the insert datapath.
place_sram [lindex $banks 0] $core_left $core_bottom MY
place_sram [lindex $banks 1] [expr {$core_right - $bank_width}] $core_bottom R0

# Put the level-0 wheel and the ring with the level-1 wheel on top of it in
# the south centre, pins facing each other across the timer channel. The
# channels left beside the banks get rows too, since without them the placer
# packed the logic above the SRAMs to 94% and detailed routing did not close.
set side_channel [expr {($core_right - $core_left - 2 * $bank_width - $wheel0_width \
  - $timer_channel - $ring_width) / 2}]
set wheel0_x [expr {$core_left + $bank_width + $side_channel}]
set ring_x [expr {$wheel0_x + $wheel0_width + $timer_channel}]
place_sram $wheel0 $wheel0_x $core_bottom MY
place_sram $ring $ring_x $core_bottom R0
place_sram $wheel1 $ring_x [expr {$core_bottom + $ring_height + 2 * $macro_halo}] R0
puts [format "macros: bank channels %.2f um, timer channel %.2f um" $side_channel $timer_channel]

# Keep the placer off the mouths of the bank channels, where their wiring
# turns into the logic above, but let repair buffer there.
set mouth_bottom [expr {$core_bottom + $ring_height}]
set mouth_top [expr {$mouth_bottom + $channel_mouth}]
foreach {left right} [list [expr {$core_left + $bank_width}] $wheel0_x \
    [expr {$ring_x + $ring_width}] [expr {$core_right - $bank_width}]] {
  set mouth [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $mouth_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $mouth_top]]
  $mouth setSoft
}

# fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
