name,figure,value
nlf,bench_block_cycles,78489
nlf,bench_idle_end_ns,274378
nlf,bench_idle_start_ns,270834
nlf,bench_lanes,5
nlf,bench_latency_cycles,78839
nlf,bench_load_end_ns,214827
nlf,bench_load_start_ns,159179
nlf,cell_area_um2,17036.6
nlf,core_area_um2,43953.9
nlf,die_area_um2,44882.9
nlf,excepted_endpoints,186
nlf,exceptions,14
nlf,hold_slack_ns,0.008743
nlf,lane_cycles_per_block,392445
nlf,latency_over_compute_cycles,439
nlf,max_delays_ns,11.9926
nlf,period_ns,0.709
nlf,power_mw,66.4977
nlf,setup_slack_ns,0.019853
nlf,synth_cells,77710
nlf,timed_endpoints,111768
nlf,wire_length_um,693092
