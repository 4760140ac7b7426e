name,figure,value
rre_slice,bench_descriptor_rate_gps,0.8
rre_slice,bench_max_latency_cycles,4
rre_slice,cell_area_um2,2751.25
rre_slice,core_area_um2,6466.26
rre_slice,die_area_um2,7186.86
rre_slice,excepted_endpoints,0
rre_slice,exceptions,1
rre_slice,hold_slack_ns,0.008361
rre_slice,period_ns,1.25
rre_slice,power_mw,24.1107
rre_slice,setup_slack_ns,0.017308
rre_slice,synth_cells,17842
rre_slice,timed_endpoints,15800
rre_slice,wire_length_um,129581
rre_top,bench_descriptor_rate_gps,3.2
rre_top,bench_max_latency_cycles,7
rre_top,cell_area_um2,3283.45
rre_top,core_area_um2,38694.4
rre_top,die_area_um2,40449.4
rre_top,excepted_endpoints,1648
rre_top,exceptions,14
rre_top,hold_slack_ns,0.001823
rre_top,max_delays_ns,1.25
rre_top,period_ns,1.25
rre_top,power_mw,123.306
rre_top,setup_slack_ns,0.006968
rre_top,synth_cells,19907
rre_top,timed_endpoints,20074
rre_top,wire_length_um,314884
