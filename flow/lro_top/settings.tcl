# Top settings

# synthesis
set top lro_top
set top_parameters [list SLICES=$::env(SLICES)]
set synth_blackboxes {lro_slice}
set map_register_arrays 1
set keep_hierarchy_cost 1500
set clock_gate_min_flops 4
set clock_period 1000

# macros
set slice_folder [file dirname $::env(BUILD)]/lro_slice
set macro_lefs [list $slice_folder/views/lro_slice.lef]
set macro_libs [list $slice_folder/views/lro_slice_CORNER.lib]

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
set tie_separation 1.0
set egress_cells {u_egress.* descriptor_*_reg egress_event_reg}
set egress_region_utilization 0.3
set egress_region_height 20
set egress_cone_limit 64
set scan_lockup_cell DLLx1_ASAP7_75t_R
set place_repair_margins {-slew_margin 25 -cap_margin 20}

# clock tree
set repair_corners {SS FF}
set sram_clock_pin {}
set slice_gate_cell ICGx4_ASAP7_75t_R
set slice_gate_pattern {*u_gate.u_icg}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size {}
set clock_tree_options {-no_insertion_delay}
set clock_max_wire_length 60
set clock_balance_port clk_core
set clock_balance_cell BUFx12f_ASAP7_75t_L
set clock_balance_register_cell BUFx8_ASAP7_75t_L
set clock_balance_enable_margin 0
set clock_balance_gate_pattern {*u_icg}
set clock_balance_slice_delay 100
set clock_balance_tolerance 8
set clock_balance_rounds 16
set clock_slew_target 50
set repair_max_utilization 75
set cts_repair_margins {-slew_margin 25 -cap_margin 20}
# Hold margins at the tree and at global route, from the move of hold between
# the global-route estimate and sign-off's extraction in run "release 1.0.1",
# over endpoints within 40 ps of a miss. Scan hops within one leaf net moved
# by 5.5 ps at the 1st percentile, every other class by up to 11.2 ps
# (register data across leaves). Detailed routing itself moved nothing: the
# flow's extraction of the routed database equals sign-off's. The routed ECO
# repairs the few endpoints that move further.
set hold_margin 10
set hold_margin_leaf 6
set hold_max_buffer_percent 30
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set legalize_displacement {1000 200}

# routing
set signal_layers M2-$top_routing_layer
set clock_layers M4-$top_routing_layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set congestion_iterations 50
set critical_nets 10
set route_end_iteration 64
set route_repair_margins {-slew_margin 20 -cap_margin 20}

# routed ECO, on the flow's extraction, which matched sign-off's to 0.1 ps
set eco_hold_margin 2

# finish
set fill_cells [concat {*}[lmap vt {R L SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
