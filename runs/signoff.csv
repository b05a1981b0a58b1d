name,figure,value
idmap,bench_read_beats_per_cycle,1
idmap,bench_request_latency_cycles,4
idmap,bench_return_latency_cycles,5
idmap,bench_steady_end_ns,6698.4
idmap,bench_steady_start_ns,2154.7
idmap,bench_write_beats_per_cycle,1
idmap,cell_area_um2,7046.19
idmap,core_area_um2,17244.9
idmap,die_area_um2,18408.5
idmap,excepted_endpoints,701
idmap,exceptions,30
idmap,hold_slack_ns,0.013687
idmap,max_delays_ns,11.25
idmap,multicycles,3
idmap,period_ns,1.25
idmap,power_mw,14.9545
idmap,setup_slack_ns,0.113908
idmap,synth_cells,39851
idmap,timed_endpoints,89381
idmap,wire_length_um,330437
idmap_1g,bench_read_beats_per_cycle,1
idmap_1g,bench_request_latency_cycles,4
idmap_1g,bench_return_latency_cycles,5
idmap_1g,bench_steady_end_ns,5372.8
idmap_1g,bench_steady_start_ns,1733.8
idmap_1g,bench_write_beats_per_cycle,1
idmap_1g,cell_area_um2,7083.42
idmap_1g,core_area_um2,17244.9
idmap_1g,die_area_um2,18408.5
idmap_1g,excepted_endpoints,713
idmap_1g,exceptions,30
idmap_1g,hold_slack_ns,0.010632
idmap_1g,max_delays_ns,11
idmap_1g,multicycles,3
idmap_1g,period_ns,1
idmap_1g,power_mw,18.8286
idmap_1g,setup_slack_ns,0.017184
idmap_1g,synth_cells,40359
idmap_1g,timed_endpoints,89389
idmap_1g,wire_length_um,341312
idmap_1g_a1,bench_read_beats_per_cycle,1
idmap_1g_a1,bench_request_latency_cycles,4
idmap_1g_a1,bench_return_latency_cycles,5
idmap_1g_a1,bench_steady_end_ns,5372.8
idmap_1g_a1,bench_steady_start_ns,1733.8
idmap_1g_a1,bench_write_beats_per_cycle,1
idmap_1g_a1,cell_area_um2,6911.46
idmap_1g_a1,core_area_um2,17244.9
idmap_1g_a1,die_area_um2,18408.5
idmap_1g_a1,excepted_endpoints,1153
idmap_1g_a1,exceptions,30
idmap_1g_a1,hold_slack_ns,0.012874
idmap_1g_a1,max_delays_ns,11
idmap_1g_a1,period_ns,1
idmap_1g_a1,power_mw,30.1618
idmap_1g_a1,setup_slack_ns,0.013336
idmap_1g_a1,synth_cells,40214
idmap_1g_a1,timed_endpoints,88584
idmap_1g_a1,wire_length_um,309954
idmap_a1,bench_read_beats_per_cycle,1
idmap_a1,bench_request_latency_cycles,4
idmap_a1,bench_return_latency_cycles,5
idmap_a1,bench_steady_end_ns,6698.4
idmap_a1,bench_steady_start_ns,2154.7
idmap_a1,bench_write_beats_per_cycle,1
idmap_a1,cell_area_um2,6846.48
idmap_a1,core_area_um2,17244.9
idmap_a1,die_area_um2,18408.5
idmap_a1,excepted_endpoints,1153
idmap_a1,exceptions,30
idmap_a1,hold_slack_ns,0.01339
idmap_a1,max_delays_ns,11.25
idmap_a1,period_ns,1.25
idmap_a1,power_mw,23.7197
idmap_a1,setup_slack_ns,0.032965
idmap_a1,synth_cells,41314
idmap_a1,timed_endpoints,88584
idmap_a1,wire_length_um,308001
