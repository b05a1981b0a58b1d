name,figure,value
idmap,bench_read_beats_per_cycle,1
idmap,bench_request_latency_cycles,4
idmap,bench_return_latency_cycles,5
idmap,bench_steady_end_ns,6698.4
idmap,bench_steady_start_ns,2154.7
idmap,bench_write_beats_per_cycle,1
idmap,cell_area_um2,6782.78
idmap,core_area_um2,17244.9
idmap,die_area_um2,18408.5
idmap,excepted_endpoints,1117
idmap,exceptions,30
idmap,hold_slack_ns,0.012188
idmap,max_delays_ns,11.25
idmap,period_ns,1.25
idmap,power_mw,23.759
idmap,setup_slack_ns,0.083976
idmap,synth_cells,39390
idmap,timed_endpoints,88470
idmap,wire_length_um,305557
