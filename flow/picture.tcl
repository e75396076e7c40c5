# Placed picture

read_db $::env(BUILD)/place.odb
set die [[ord::get_db_block] getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# show cells, macros and pins without wires or tracks
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Layers/*" visible false

# The picture is drawn off screen, so give its area and scale outright.
save_image -area $die_um -resolution [expr {max(([lindex $die_um 2] - [lindex $die_um 0]) / 3200.0, 0.06)}] \
  $::env(BUILD)/place.png
exit
