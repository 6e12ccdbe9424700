name,figure,value
pec_engine,bench_aligned_cycles,26496
pec_engine,bench_class_edge_tile_cycles,26496
pec_engine,bench_clustered_cycles,31569
pec_engine,bench_straddled_tile_cycles,26496
pec_engine,bench_tile_cycles,26499
pec_engine,bench_tile_latency_cycles,30892
pec_engine,cell_area_um2,8838.64
pec_engine,core_area_um2,49254.7
pec_engine,die_area_um2,50224.3
pec_engine,excepted_endpoints,7906
pec_engine,exceptions,14
pec_engine,hold_slack_ns,0.008654
pec_engine,max_delays_ns,26
pec_engine,period_ns,1
pec_engine,power_mw,78.774
pec_engine,setup_slack_ns,0.020343
pec_engine,synth_cells,49828
pec_engine,timed_endpoints,42788
pec_engine,wire_length_um,335818
pec_engine_eco2,bench_aligned_cycles,26496
pec_engine_eco2,bench_class_edge_tile_cycles,26496
pec_engine_eco2,bench_clustered_cycles,31569
pec_engine_eco2,bench_straddled_tile_cycles,26496
pec_engine_eco2,bench_tile_cycles,26499
pec_engine_eco2,bench_tile_latency_cycles,30892
pec_engine_eco2,cell_area_um2,8838.64
pec_engine_eco2,core_area_um2,49254.7
pec_engine_eco2,die_area_um2,50224.3
pec_engine_eco2,excepted_endpoints,7906
pec_engine_eco2,exceptions,14
pec_engine_eco2,hold_slack_ns,0.008654
pec_engine_eco2,max_delays_ns,26
pec_engine_eco2,period_ns,1
pec_engine_eco2,power_mw,78.7744
pec_engine_eco2,setup_slack_ns,0.020343
pec_engine_eco2,synth_cells,50209
pec_engine_eco2,timed_endpoints,42788
pec_engine_eco2,wire_length_um,336116
pec_engine_narrow,bench_aligned_cycles,26496
pec_engine_narrow,bench_class_edge_tile_cycles,26496
pec_engine_narrow,bench_clustered_cycles,31569
pec_engine_narrow,bench_straddled_tile_cycles,26496
pec_engine_narrow,bench_tile_cycles,26499
pec_engine_narrow,bench_tile_latency_cycles,30892
pec_engine_narrow,cell_area_um2,8838.64
pec_engine_narrow,core_area_um2,47752.4
pec_engine_narrow,die_area_um2,48708.9
pec_engine_narrow,excepted_endpoints,7906
pec_engine_narrow,exceptions,14
pec_engine_narrow,hold_slack_ns,0.008654
pec_engine_narrow,max_delays_ns,26
pec_engine_narrow,period_ns,1
pec_engine_narrow,power_mw,78.7743
pec_engine_narrow,setup_slack_ns,0.020344
pec_engine_narrow,synth_cells,57915
pec_engine_narrow,timed_endpoints,42788
pec_engine_narrow,wire_length_um,335806
pec_engine_narrow_eco2,bench_aligned_cycles,26496
pec_engine_narrow_eco2,bench_class_edge_tile_cycles,26496
pec_engine_narrow_eco2,bench_clustered_cycles,31569
pec_engine_narrow_eco2,bench_straddled_tile_cycles,26496
pec_engine_narrow_eco2,bench_tile_cycles,26499
pec_engine_narrow_eco2,bench_tile_latency_cycles,30892
pec_engine_narrow_eco2,cell_area_um2,8838.64
pec_engine_narrow_eco2,core_area_um2,47752.4
pec_engine_narrow_eco2,die_area_um2,48708.9
pec_engine_narrow_eco2,excepted_endpoints,7906
pec_engine_narrow_eco2,exceptions,14
pec_engine_narrow_eco2,hold_slack_ns,0.008654
pec_engine_narrow_eco2,max_delays_ns,26
pec_engine_narrow_eco2,period_ns,1
pec_engine_narrow_eco2,power_mw,78.7747
pec_engine_narrow_eco2,setup_slack_ns,0.020344
pec_engine_narrow_eco2,synth_cells,50209
pec_engine_narrow_eco2,timed_endpoints,42788
pec_engine_narrow_eco2,wire_length_um,336104
