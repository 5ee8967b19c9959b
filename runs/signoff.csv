name,figure,value
nlf,bench_block_cycles,78489
nlf,bench_idle_end_ns,274378
nlf,bench_idle_start_ns,270834
nlf,bench_lanes,5
nlf,bench_latency_cycles,78839
nlf,bench_load_end_ns,214827
nlf,bench_load_start_ns,159179
nlf,cell_area_um2,17110.2
nlf,core_area_um2,43953.9
nlf,die_area_um2,44882.9
nlf,excepted_endpoints,186
nlf,exceptions,14
nlf,hold_slack_ns,0.009523
nlf,lane_cycles_per_block,392445
nlf,latency_over_compute_cycles,439
nlf,max_delays_ns,11.9926
nlf,period_ns,0.709
nlf,power_mw,65.8877
nlf,setup_slack_ns,0.016033
nlf,synth_cells,79954
nlf,timed_endpoints,112106
nlf,wire_length_um,703630
nlf_eco,bench_block_cycles,78489
nlf_eco,bench_idle_end_ns,274378
nlf_eco,bench_idle_start_ns,270834
nlf_eco,bench_lanes,5
nlf_eco,bench_latency_cycles,78839
nlf_eco,bench_load_end_ns,214827
nlf_eco,bench_load_start_ns,159179
nlf_eco,cell_area_um2,17191.6
nlf_eco,core_area_um2,43953.9
nlf_eco,die_area_um2,44882.9
nlf_eco,excepted_endpoints,186
nlf_eco,exceptions,14
nlf_eco,hold_slack_ns,0.008964
nlf_eco,lane_cycles_per_block,392445
nlf_eco,latency_over_compute_cycles,439
nlf_eco,max_delays_ns,11.9926
nlf_eco,period_ns,0.709
nlf_eco,power_mw,66.2658
nlf_eco,setup_slack_ns,0.013879
nlf_eco,synth_cells,78360
nlf_eco,timed_endpoints,112166
nlf_eco,wire_length_um,676277
nlf_p8,bench_block_cycles,49050
nlf_p8,bench_idle_end_ns,190908
nlf_p8,bench_idle_start_ns,187364
nlf_p8,bench_lanes,8
nlf_p8,bench_latency_cycles,49430
nlf_p8,bench_load_end_ns,152231
nlf_p8,bench_load_start_ns,117456
nlf_p8,cell_area_um2,22616.2
nlf_p8,core_area_um2,52363.8
nlf_p8,die_area_um2,53377.4
nlf_p8,excepted_endpoints,186
nlf_p8,exceptions,14
nlf_p8,frames_per_second_1080p,56.3651
nlf_p8,hold_slack_ns,0.0098
nlf_p8,lane_cycles_per_block,392400
nlf_p8,latency_over_compute_cycles,430
nlf_p8,max_delays_ns,11.9926
nlf_p8,period_ns,0.709
nlf_p8,power_mw,82.8129
nlf_p8,setup_slack_ns,0.015961
nlf_p8,synth_cells,107035
nlf_p8,timed_endpoints,141662
nlf_p8,wire_length_um,956651
nlf_p8_eco,bench_block_cycles,49050
nlf_p8_eco,bench_idle_end_ns,190908
nlf_p8_eco,bench_idle_start_ns,187364
nlf_p8_eco,bench_lanes,8
nlf_p8_eco,bench_latency_cycles,49430
nlf_p8_eco,bench_load_end_ns,152231
nlf_p8_eco,bench_load_start_ns,117456
nlf_p8_eco,cell_area_um2,22916.8
nlf_p8_eco,core_area_um2,52363.8
nlf_p8_eco,die_area_um2,53377.4
nlf_p8_eco,excepted_endpoints,186
nlf_p8_eco,exceptions,14
nlf_p8_eco,frames_per_second_1080p,56.3651
nlf_p8_eco,hold_slack_ns,0.00868
nlf_p8_eco,lane_cycles_per_block,392400
nlf_p8_eco,latency_over_compute_cycles,430
nlf_p8_eco,max_delays_ns,11.9926
nlf_p8_eco,period_ns,0.709
nlf_p8_eco,power_mw,82.8655
nlf_p8_eco,setup_slack_ns,0.012597
nlf_p8_eco,synth_cells,106172
nlf_p8_eco,timed_endpoints,141730
nlf_p8_eco,wire_length_um,952849
