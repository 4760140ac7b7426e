name,figure,value
rre_slice,bench_descriptor_rate_gps,0.8
rre_slice,bench_max_latency_cycles,4
rre_slice,cell_area_um2,2808.31
rre_slice,core_area_um2,6466.26
rre_slice,die_area_um2,7186.86
rre_slice,excepted_endpoints,0
rre_slice,exceptions,1
rre_slice,hold_slack_ns,0.004307
rre_slice,period_ns,1.25
rre_slice,power_mw,24.2252
rre_slice,setup_slack_ns,0.020072
rre_slice,synth_cells,18745
rre_slice,timed_endpoints,15878
rre_slice,wire_length_um,129136
rre_slice_1g,bench_descriptor_rate_gps,1
rre_slice_1g,bench_max_latency_cycles,4
rre_slice_1g,cell_area_um2,3054.22
rre_slice_1g,core_area_um2,6929.29
rre_slice_1g,die_area_um2,7674.62
rre_slice_1g,excepted_endpoints,0
rre_slice_1g,exceptions,1
rre_slice_1g,hold_slack_ns,0.008437
rre_slice_1g,period_ns,1
rre_slice_1g,power_mw,30.5723
rre_slice_1g,setup_slack_ns,0.004932
rre_slice_1g,synth_cells,20083
rre_slice_1g,timed_endpoints,16662
rre_slice_1g,wire_length_um,133770
rre_slice_b,bench_descriptor_rate_gps,0.8
rre_slice_b,bench_max_latency_cycles,4
rre_slice_b,cell_area_um2,2808.31
rre_slice_b,core_area_um2,6466.26
rre_slice_b,die_area_um2,7186.86
rre_slice_b,excepted_endpoints,0
rre_slice_b,exceptions,1
rre_slice_b,hold_slack_ns,0.002432
rre_slice_b,period_ns,1.25
rre_slice_b,power_mw,24.2275
rre_slice_b,setup_slack_ns,0.000531
rre_slice_b,synth_cells,18769
rre_slice_b,timed_endpoints,15878
rre_slice_b,wire_length_um,131727
rre_slice_c,bench_descriptor_rate_gps,0.8
rre_slice_c,bench_max_latency_cycles,4
rre_slice_c,cell_area_um2,2796.6
rre_slice_c,core_area_um2,6466.26
rre_slice_c,die_area_um2,7186.86
rre_slice_c,excepted_endpoints,0
rre_slice_c,exceptions,1
rre_slice_c,hold_slack_ns,0.008937
rre_slice_c,period_ns,1.25
rre_slice_c,power_mw,24.1973
rre_slice_c,setup_slack_ns,0.022202
rre_slice_c,synth_cells,18810
rre_slice_c,timed_endpoints,15878
rre_slice_c,wire_length_um,127163
rre_top,bench_descriptor_rate_gps,3.2
rre_top,bench_max_latency_cycles,7
rre_top,cell_area_um2,3845.82
rre_top,core_area_um2,42028.7
rre_top,die_area_um2,43856.9
rre_top,excepted_endpoints,1648
rre_top,exceptions,13
rre_top,hold_slack_ns,0.01077
rre_top,max_delays_ns,1.25
rre_top,period_ns,1.25
rre_top,power_mw,123.944
rre_top,setup_slack_ns,0.056479
rre_top,synth_cells,19907
rre_top,timed_endpoints,24311
rre_top,wire_length_um,371811
rre_top_1g,bench_descriptor_rate_gps,4
rre_top_1g,bench_max_latency_cycles,7
rre_top_1g,cell_area_um2,3895.92
rre_top_1g,core_area_um2,44244.5
rre_top_1g,die_area_um2,46119.8
rre_top_1g,excepted_endpoints,1648
rre_top_1g,exceptions,13
rre_top_1g,hold_slack_ns,0.008869
rre_top_1g,max_delays_ns,1
rre_top_1g,period_ns,1
rre_top_1g,power_mw,156.108
rre_top_1g,setup_slack_ns,0.016775
rre_top_1g,synth_cells,20095
rre_top_1g,timed_endpoints,24347
rre_top_1g,wire_length_um,379775
rre_top_b,bench_descriptor_rate_gps,3.2
rre_top_b,bench_max_latency_cycles,7
rre_top_b,cell_area_um2,3845.82
rre_top_b,core_area_um2,42028.7
rre_top_b,die_area_um2,43856.9
rre_top_b,excepted_endpoints,1648
rre_top_b,exceptions,13
rre_top_b,hold_slack_ns,0.01077
rre_top_b,max_delays_ns,1.25
rre_top_b,period_ns,1.25
rre_top_b,power_mw,123.953
rre_top_b,setup_slack_ns,0.055938
rre_top_b,synth_cells,19907
rre_top_b,timed_endpoints,24311
rre_top_b,wire_length_um,371811
rre_top_c,bench_descriptor_rate_gps,3.2
rre_top_c,bench_max_latency_cycles,7
rre_top_c,cell_area_um2,3845.82
rre_top_c,core_area_um2,42028.7
rre_top_c,die_area_um2,43856.9
rre_top_c,excepted_endpoints,1648
rre_top_c,exceptions,13
rre_top_c,hold_slack_ns,0.01077
rre_top_c,max_delays_ns,1.25
rre_top_c,period_ns,1.25
rre_top_c,power_mw,123.831
rre_top_c,setup_slack_ns,0.060247
rre_top_c,synth_cells,19907
rre_top_c,timed_endpoints,24311
rre_top_c,wire_length_um,371811
