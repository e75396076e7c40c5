# Top settings

# synthesis
set top lro_top
set top_parameters [list SLICES=$::env(SLICES)]
set synth_blackboxes {lro_slice}
set keep_hierarchy_cost 1500
set clock_gate_min_flops 4
set clock_period 1000

# macros
set slice_views [file dirname $::env(BUILD)]/lro_slice/abstract
set macro_lefs [list $slice_views/lro_slice.lef]
set macro_libs [list $slice_views/lro_slice_CORNER.lib]

# floorplan
set core_margin 1.08
set edge_channel 10.8
set slice_channel 10.8
set spine_height 40.5
set keepout_size 40.0
set macro_halo 1.08
set row_min_width 14.0
set tap_distance 25

# placement
set top_routing_layer M7
set place_density 0.50
set setup_margin 20
