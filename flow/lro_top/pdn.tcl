# Top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The spine and channels get the slices' low grid of M1 and M2 rails and M5
# and M6 straps. The supply pins are the M9 straps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 straps cross the slices and land on their M6 pins. The IR analysis draws
# part of a slice's current at the middle of its pins, so a VSS and VDD pair
# is centred on every slice, with ten pairs to a slice and its channel.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "lro_slice"} {
    set slice_left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set slice_right [ord::dbu_to_microns [[$inst getBBox] xMax]]
    break
  }
}
set m7_width 0.544
set m7_spacing 0.448
set m7_pitch [expr {($slice_right - $slice_left + $slice_channel) / 10}]
set m7_offset [expr {fmod(($slice_left + $slice_right) / 2 - $core_margin - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# M8 and M9 carry no signals, so they form a mesh of 2 um straps, the widest
# that the layout rules allow, with eight pairs to the 50 um bump pitch. Each
# bump row and column lies midway between a VSS and a VDD strap, which puts two
# straps of its own net under every 16 um pad.
set bump_pitch 50.0
set strap_width 2.0
set strap_spacing 1.0
set strap_pitch [expr {$bump_pitch / 8}]
set strap_offset [expr {fmod($bump_pitch / 2 - ($strap_width + $strap_spacing) / 2, $strap_pitch) - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen would, as the layout rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Keep the low grid two rows closer to the slices than their rows. With the
# rows' own halo, the M5 straps stopped short of the first row beside a slice,
# whose rails then ran the width of a slice without a via to M5.
set grid_halo [expr {$macro_halo - 0.54}]
define_pdn_grid -name slices -macro -cells lro_slice -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
