# Routed picture

set stage $::env(STAGE)
read_db $::env(BUILD)/$stage.odb
set die [[ord::get_db_block] getDieArea]
set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {max(([lindex $die_um 2] - [lindex $die_um 0]) / 3200.0, 0.03)}]

# Show global route congestion over the cells, or the routed wires without
# the supply nets, which would hide them. The database keeps no congestion
# map, so the picture routes globally once more to fill it.
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {$stage eq "route_global"} {
  source flow/$::env(LEVEL)/settings.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations $congestion_iterations
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
} else {
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
}
save_image -area $die_um -resolution $resolution $::env(BUILD)/$stage.png
exit
