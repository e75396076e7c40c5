# Top power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The spine and channels get the slices' low grid of M1 and M2 rails and M5
# and M6 straps. M7 straps cross every slice and land on its M6 pins. M8 and
# M9 form the mesh under the bumps, with a VDD and VSS pair of M9 straps under
# each bump column and row of the 50 um checkerboard, and supply pins on M9.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0

# Centre a VDD and VSS pair of M8 and M9 straps on every bump row and column,
# whose first one lies 25 um from the die's corner.
set bump_pitch 50.0
set strap_offset [expr {$bump_pitch / 2 - 2.4 - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 2}] -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [expr {$bump_pitch / 2}] -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen would, as the layout rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# land the M7 straps on the slices' M6 supply pins
define_pdn_grid -name slices -macro -cells lro_slice -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
