# Top outline

set slice_master [[ord::get_db] findMaster lro_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Stack two rows of slices about the spine, with edge channels to the north
# and south, and make the die twice as wide as it is tall.
set die_height [expr {2 * $core_margin + 2 * $edge_channel + 2 * $slice_height + $spine_height}]
set die_height [expr {ceil($die_height / 0.54) * 0.54}]
set die_width [expr {2 * $die_height}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Centre the rows of four slices, so that the central channel lies on the
# die's centre line. The end regions hold the ingress logic in the west and
# the egress logic in the east, where the keep-out must fit beside the north
# row with a channel to spare.
set end_region [expr {($die_width - 2 * $core_margin - 4 * $slice_width - 3 * $slice_channel) / 2}]
set end_region [expr {floor($end_region / 0.054) * 0.054}]
if {$end_region < $keepout_size + $slice_channel} {
  utl::error FLW 3 "end region of $end_region um cannot hold the keep-out"
}
puts [format "outline: die %.2f x %.2f um, slice %.3f x %.3f um, end regions %.2f um" \
  $die_width $die_height $slice_width $slice_height $end_region]
