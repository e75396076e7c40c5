# Top slices and keep-out

set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_top [ord::dbu_to_microns [$core_box yMax]]

# find the slices and order them by their index
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lro_slice"} {
    regexp {\[(\d+)} [$inst getName] -> index
    lappend slices [list $index [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
set row_length [expr {([llength $slices] + 1) / 2}]

# Slices 0 to 3 form the north row in MX with their pins facing south, and
# the others the south row in R0 with their pins facing north, so that every
# slice's pins face the spine.
foreach slice $slices {
  lassign $slice index name
  set column [expr {$index % $row_length}]
  set x [expr {$core_left + $end_region + $column * ($slice_width + $slice_channel)}]
  set x [expr {round($x / 0.054) * 0.054}]
  if {$index < $row_length} {
    set y [expr {$core_top - $edge_channel - $slice_height}]
    set orientation MX
  } else {
    set y [expr {$core_bottom + $edge_channel}]
    set orientation R0
  }
  set y [expr {$core_bottom + round(($y - $core_bottom) / 0.27) * 0.27}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "macros: %-24s %-3s at %.3f %.3f" $name $orientation $x $y]
}

# The northeast keep-out takes no cells and no signal wires up to M7.
set keepout [lmap value [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] \
  $die_width $die_height] {ord::microns_to_dbu $value}]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# end the rows short of the keep-out, so that no tap lands in it
lassign $keepout keepout_left keepout_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites [$site getWidth]
}
