name,figure,value
zsd_slice,bench_cycles,3388
zsd_slice,bench_first_pair_latency_cycles,13
zsd_slice,bench_pairs_per_kcycle,31934
zsd_slice,cell_area_um2,3987.24
zsd_slice,core_area_um2,19546.8
zsd_slice,die_area_um2,19760.4
zsd_slice,excepted_endpoints,0
zsd_slice,exceptions,2
zsd_slice,hold_slack_ns,0.010652
zsd_slice,period_ns,0.8888
zsd_slice,power_mw,102.071
zsd_slice,setup_slack_ns,0.059599
zsd_slice,synth_cells,20591
zsd_slice,timed_endpoints,25266
zsd_slice,wire_length_um,250145
