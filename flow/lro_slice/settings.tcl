# Slice settings

# synthesis
set top lro_slice
set top_parameters {}
set synth_blackboxes {}
set keep_hierarchy_cost 1500
set clock_gate_min_flops 4
set clock_period 1000

# floorplan
set macro_lefs [lmap name {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  string cat $::env(PLATFORM_DIR)/lef/$name.lef
}]
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  string cat $::env(PLATFORM_DIR)/lib/NLDM/$name.lib
}]
set target_utilization 0.53
set cell_growth 1.15
set port_band 16.2
set core_margin 1.08
set macro_halo 1.08
set timer_channel 16.0
set bank_channel 8.0
set channel_mouth 4.32
set row_min_width 14.0
set tap_distance 25

# placement
set top_routing_layer M6
set place_density 0.62
set setup_margin 20
