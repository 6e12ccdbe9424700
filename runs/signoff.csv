name,figure,value
pec_engine,bench_aligned_cycles,26496
pec_engine,bench_class_edge_tile_cycles,26496
pec_engine,bench_clustered_cycles,31569
pec_engine,bench_straddled_tile_cycles,26496
pec_engine,bench_tile_cycles,26499
pec_engine,bench_tile_latency_cycles,30892
pec_engine,cell_area_um2,8978.55
pec_engine,core_area_um2,49254.7
pec_engine,die_area_um2,50224.3
pec_engine,excepted_endpoints,8576
pec_engine,exceptions,14
pec_engine,hold_slack_ns,0.008959
pec_engine,max_delays_ns,47.7
pec_engine,period_ns,1
pec_engine,power_mw,78.6543
pec_engine,setup_slack_ns,0.106341
pec_engine,synth_cells,50222
pec_engine,timed_endpoints,44086
pec_engine,wire_length_um,324871
pec_engine_1100mhz,bench_aligned_cycles,26496
pec_engine_1100mhz,bench_class_edge_tile_cycles,26496
pec_engine_1100mhz,bench_clustered_cycles,31569
pec_engine_1100mhz,bench_straddled_tile_cycles,26496
pec_engine_1100mhz,bench_tile_cycles,26499
pec_engine_1100mhz,bench_tile_latency_cycles,30892
pec_engine_1100mhz,cell_area_um2,8978.55
pec_engine_1100mhz,core_area_um2,49254.7
pec_engine_1100mhz,die_area_um2,50224.3
pec_engine_1100mhz,excepted_endpoints,8576
pec_engine_1100mhz,exceptions,14
pec_engine_1100mhz,hold_slack_ns,0.008959
pec_engine_1100mhz,max_delays_ns,47.427
pec_engine_1100mhz,period_ns,0.909
pec_engine_1100mhz,power_mw,83.2945
pec_engine_1100mhz,setup_slack_ns,0.015341
pec_engine_1100mhz,synth_cells,50222
pec_engine_1100mhz,timed_endpoints,44086
pec_engine_1100mhz,wire_length_um,324871
pec_engine_narrow,bench_aligned_cycles,26496
pec_engine_narrow,bench_class_edge_tile_cycles,26496
pec_engine_narrow,bench_clustered_cycles,31569
pec_engine_narrow,bench_straddled_tile_cycles,26496
pec_engine_narrow,bench_tile_cycles,26499
pec_engine_narrow,bench_tile_latency_cycles,30892
pec_engine_narrow,cell_area_um2,8978.55
pec_engine_narrow,core_area_um2,47752.4
pec_engine_narrow,die_area_um2,48708.9
pec_engine_narrow,excepted_endpoints,8576
pec_engine_narrow,exceptions,14
pec_engine_narrow,hold_slack_ns,0.008959
pec_engine_narrow,max_delays_ns,47.7
pec_engine_narrow,period_ns,1
pec_engine_narrow,power_mw,78.6546
pec_engine_narrow,setup_slack_ns,0.106341
pec_engine_narrow,synth_cells,58751
pec_engine_narrow,timed_endpoints,44086
pec_engine_narrow,wire_length_um,324840
pec_engine_narrow_1100mhz,bench_aligned_cycles,26496
pec_engine_narrow_1100mhz,bench_class_edge_tile_cycles,26496
pec_engine_narrow_1100mhz,bench_clustered_cycles,31569
pec_engine_narrow_1100mhz,bench_straddled_tile_cycles,26496
pec_engine_narrow_1100mhz,bench_tile_cycles,26499
pec_engine_narrow_1100mhz,bench_tile_latency_cycles,30892
pec_engine_narrow_1100mhz,cell_area_um2,8978.55
pec_engine_narrow_1100mhz,core_area_um2,47752.4
pec_engine_narrow_1100mhz,die_area_um2,48708.9
pec_engine_narrow_1100mhz,excepted_endpoints,8576
pec_engine_narrow_1100mhz,exceptions,14
pec_engine_narrow_1100mhz,hold_slack_ns,0.008959
pec_engine_narrow_1100mhz,max_delays_ns,47.427
pec_engine_narrow_1100mhz,period_ns,0.909
pec_engine_narrow_1100mhz,power_mw,83.2948
pec_engine_narrow_1100mhz,setup_slack_ns,0.015341
pec_engine_narrow_1100mhz,synth_cells,58751
pec_engine_narrow_1100mhz,timed_endpoints,44086
pec_engine_narrow_1100mhz,wire_length_um,324840
