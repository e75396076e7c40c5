name,figure,value
lro_slice,bench_close_latency_cycles,13
lro_slice,bench_full_headers_per_kcycle,595
lro_slice,bench_ingress_headers_per_kcycle,1000
lro_slice,bench_partial_headers_per_kcycle,149
lro_slice,bench_partial_inserts_slice2,382
lro_slice,bench_partial_inserts_slice6,363
lro_slice,bench_power_full_end_ns,8325
lro_slice,bench_power_full_start_ns,3325
lro_slice,bench_power_idle_end_ns,38581
lro_slice,bench_power_idle_start_ns,33581
lro_slice,bench_power_partial_end_ns,25325
lro_slice,bench_power_partial_start_ns,20325
lro_slice,bench_slice_inserts_per_kcycle,500
lro_slice,bench_workload_window_end_ns,14400
lro_slice,bench_workload_window_start_ns,10304
lro_slice,cell_area_um2,2896.23
lro_slice,core_area_um2,9550.48
lro_slice,die_area_um2,9977.39
lro_slice,excepted_endpoints,0
lro_slice,exceptions,2
lro_slice,hold_slack_ns,0.003026
lro_slice,period_ns,1
lro_slice,power_mw,22.1902
lro_slice,setup_slack_ns,0.027765
lro_slice,synth_cells,17630
lro_slice,timed_endpoints,14742
lro_slice,wire_length_um,144278
lro_top,bench_close_latency_cycles,13
lro_top,bench_full_headers_per_kcycle,595
lro_top,bench_ingress_headers_per_kcycle,1000
lro_top,bench_partial_headers_per_kcycle,149
lro_top,bench_partial_inserts_slice2,382
lro_top,bench_partial_inserts_slice6,363
lro_top,bench_power_full_end_ns,8325
lro_top,bench_power_full_start_ns,3325
lro_top,bench_power_idle_end_ns,38581
lro_top,bench_power_idle_start_ns,33581
lro_top,bench_power_partial_end_ns,25325
lro_top,bench_power_partial_start_ns,20325
lro_top,bench_slice_inserts_per_kcycle,500
lro_top,bench_workload_window_end_ns,14400
lro_top,bench_workload_window_start_ns,10304
lro_top,cell_area_um2,8100.17
lro_top,core_area_um2,141171
lro_top,die_area_um2,142899
lro_top,excepted_endpoints,20
lro_top,exceptions,9
lro_top,hold_slack_ns,0.00524
lro_top,max_delays_ns,1
lro_top,period_ns,1
lro_top,power_mw,193.208
lro_top,setup_slack_ns,0
lro_top,synth_cells,39280
lro_top,timed_endpoints,50340
lro_top,wire_length_um,447272
