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
# the port band above the banks gives the frozen 96.12 x 99.36 um core (53%)
set port_band 15.12
set core_margin 1.08
set macro_halo 1.08
set timer_channel 16.0
set bank_channel 10.8
set channel_mouth 4.32
set row_min_width 6.0
set tap_distance 25

# placement
set top_routing_layer M6
set place_density 0.62
set setup_margin 20

# clock tree
set repair_corners {SS FF}
set sram_clock_pin clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set repair_max_utilization 75
# Hold margins at the tree and at global route, from the move of hold between
# the global-route estimate and sign-off's extraction in run "release 1.0.1",
# over endpoints within 40 ps of a miss: 1.9 ps at the 1st percentile for scan
# hops within one leaf net, up to 7.7 ps for the SRAM inputs. The routed ECO
# repairs the few endpoints that move further.
set hold_margin 6
set hold_margin_leaf 2
set hold_max_buffer_percent 30
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set legalize_displacement {1000 200}

# routing
set signal_layers M2-$top_routing_layer
set clock_layers M4-$top_routing_layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
set congestion_iterations 50
set critical_nets 10
set route_end_iteration 64
# Repair slew at global route with margin. In the record build the routed
# select net u_queue/net2197 (62 loads, 60 um) reached 325 ps at its far
# loads against 273 ps on the global-route estimate, 19% more, over the
# 320 ps limit.
set route_repair_margins {-slew_margin 20 -cap_margin 20}

# routed ECO, on the flow's extraction, which matched sign-off's to 0.1 ps
set eco_hold_margin 2

# finish
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
