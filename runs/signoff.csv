name,figure,value
pec_engine,bench_aligned_cycles,26496
pec_engine,bench_class_edge_tile_cycles,26496
pec_engine,bench_clustered_cycles,31569
pec_engine,bench_straddled_tile_cycles,26496
pec_engine,bench_tile_cycles,26499
pec_engine,bench_tile_latency_cycles,30892
pec_engine,cell_area_um2,8671.21
pec_engine,core_area_um2,47042.5
pec_engine,die_area_um2,47998.4
pec_engine,excepted_endpoints,8564
pec_engine,exceptions,14
pec_engine,hold_slack_ns,0.009532
pec_engine,max_delays_ns,26
pec_engine,period_ns,1
pec_engine,power_mw,113.878
pec_engine,setup_slack_ns,0.04255
pec_engine,synth_cells,50311
pec_engine,timed_endpoints,42744
pec_engine,wire_length_um,338290
pec_engine_narrow,bench_aligned_cycles,26496
pec_engine_narrow,bench_class_edge_tile_cycles,26496
pec_engine_narrow,bench_clustered_cycles,31569
pec_engine_narrow,bench_straddled_tile_cycles,26496
pec_engine_narrow,bench_tile_cycles,26499
pec_engine_narrow,bench_tile_latency_cycles,30892
pec_engine_narrow,cell_area_um2,8671.21
pec_engine_narrow,core_area_um2,45613.8
pec_engine_narrow,die_area_um2,46548.7
pec_engine_narrow,excepted_endpoints,8564
pec_engine_narrow,exceptions,14
pec_engine_narrow,hold_slack_ns,0.009532
pec_engine_narrow,max_delays_ns,26
pec_engine_narrow,period_ns,1
pec_engine_narrow,power_mw,113.878
pec_engine_narrow,setup_slack_ns,0.04255
pec_engine_narrow,synth_cells,56297
pec_engine_narrow,timed_endpoints,42744
pec_engine_narrow,wire_length_um,338266
