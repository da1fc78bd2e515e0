name,figure,value
stonefish_zsd,bench_cycles,3388
stonefish_zsd,bench_first_pair_latency_cycles,13
stonefish_zsd,bench_pairs_per_kcycle,31934
stonefish_zsd,cell_area_um2,6894.98
stonefish_zsd,core_area_um2,14674.4
stonefish_zsd,die_area_um2,98502.3
stonefish_zsd,excepted_endpoints,5988
stonefish_zsd,exceptions,17
stonefish_zsd,hold_slack_ns,0.011391
stonefish_zsd,max_delays_ns,10.8888
stonefish_zsd,period_ns,0.8888
stonefish_zsd,power_mw,438.881
stonefish_zsd,setup_slack_ns,0.032573
stonefish_zsd,synth_cells,21498
stonefish_zsd,timed_endpoints,48397
stonefish_zsd,wire_length_um,828569
zsd_slice,bench_cycles,3388
zsd_slice,bench_first_pair_latency_cycles,13
zsd_slice,bench_pairs_per_kcycle,31934
zsd_slice,cell_area_um2,3872.6
zsd_slice,core_area_um2,19547
zsd_slice,die_area_um2,19760
zsd_slice,excepted_endpoints,0
zsd_slice,exceptions,2
zsd_slice,hold_slack_ns,0.013099
zsd_slice,period_ns,0.8888
zsd_slice,power_mw,65.713
zsd_slice,setup_slack_ns,0.068992
zsd_slice,synth_cells,20591
zsd_slice,timed_endpoints,25266
zsd_slice,wire_length_um,2.458e+05
