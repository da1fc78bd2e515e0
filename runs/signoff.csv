name,figure,value
stonefish_zsd,bench_cycles,3388
stonefish_zsd,bench_first_pair_latency_cycles,13
stonefish_zsd,bench_pairs_per_kcycle,31934
stonefish_zsd,cell_area_um2,6286.8
stonefish_zsd,core_area_um2,14674
stonefish_zsd,die_area_um2,98502
stonefish_zsd,excepted_endpoints,656
stonefish_zsd,exceptions,16
stonefish_zsd,hold_slack_ns,0.01318
stonefish_zsd,max_delays_ns,10.889
stonefish_zsd,period_ns,0.8888
stonefish_zsd,power_mw,294.13
stonefish_zsd,setup_slack_ns,0.0835
stonefish_zsd,synth_cells,21710
stonefish_zsd,timed_endpoints,48396
stonefish_zsd,wire_length_um,800970
stonefish_zsd_1250,bench_cycles,3391
stonefish_zsd_1250,bench_first_pair_latency_cycles,13
stonefish_zsd_1250,bench_pairs_per_kcycle,31934
stonefish_zsd_1250,cell_area_um2,6248.14
stonefish_zsd_1250,core_area_um2,14674.4
stonefish_zsd_1250,die_area_um2,98502.3
stonefish_zsd_1250,excepted_endpoints,656
stonefish_zsd_1250,exceptions,16
stonefish_zsd_1250,hold_slack_ns,0.014058
stonefish_zsd_1250,max_delays_ns,10.8
stonefish_zsd_1250,period_ns,0.8
stonefish_zsd_1250,power_mw,325.245
stonefish_zsd_1250,setup_slack_ns,0.004025
stonefish_zsd_1250,synth_cells,21540
stonefish_zsd_1250,timed_endpoints,48444
stonefish_zsd_1250,wire_length_um,865103
stonefish_zsd_1250_compact,bench_cycles,3395
stonefish_zsd_1250_compact,bench_first_pair_latency_cycles,13
stonefish_zsd_1250_compact,bench_pairs_per_kcycle,31934
stonefish_zsd_1250_compact,cell_area_um2,6247.59
stonefish_zsd_1250_compact,core_area_um2,13644.8
stonefish_zsd_1250_compact,die_area_um2,85072.3
stonefish_zsd_1250_compact,excepted_endpoints,656
stonefish_zsd_1250_compact,exceptions,16
stonefish_zsd_1250_compact,hold_slack_ns,0.010013
stonefish_zsd_1250_compact,max_delays_ns,10.8
stonefish_zsd_1250_compact,period_ns,0.8
stonefish_zsd_1250_compact,power_mw,325.133
stonefish_zsd_1250_compact,setup_slack_ns,0.032174
stonefish_zsd_1250_compact,synth_cells,21253
stonefish_zsd_1250_compact,timed_endpoints,48440
stonefish_zsd_1250_compact,wire_length_um,717793
stonefish_zsd_1250_lp,bench_cycles,3395
stonefish_zsd_1250_lp,bench_first_pair_latency_cycles,13
stonefish_zsd_1250_lp,bench_pairs_per_kcycle,31934
stonefish_zsd_1250_lp,cell_area_um2,6224
stonefish_zsd_1250_lp,core_area_um2,13644.8
stonefish_zsd_1250_lp,die_area_um2,85072.3
stonefish_zsd_1250_lp,excepted_endpoints,656
stonefish_zsd_1250_lp,exceptions,16
stonefish_zsd_1250_lp,hold_slack_ns,0.013324
stonefish_zsd_1250_lp,max_delays_ns,10.8
stonefish_zsd_1250_lp,period_ns,0.8
stonefish_zsd_1250_lp,power_mw,269.46
stonefish_zsd_1250_lp,setup_slack_ns,0.011835
stonefish_zsd_1250_lp,synth_cells,21262
stonefish_zsd_1250_lp,timed_endpoints,48440
stonefish_zsd_1250_lp,wire_length_um,724830
stonefish_zsd_1250_metal,bench_cycles,3395
stonefish_zsd_1250_metal,bench_first_pair_latency_cycles,13
stonefish_zsd_1250_metal,bench_pairs_per_kcycle,31934
stonefish_zsd_1250_metal,cell_area_um2,6248.14
stonefish_zsd_1250_metal,core_area_um2,14674.4
stonefish_zsd_1250_metal,die_area_um2,98502.3
stonefish_zsd_1250_metal,excepted_endpoints,656
stonefish_zsd_1250_metal,exceptions,16
stonefish_zsd_1250_metal,hold_slack_ns,0.014058
stonefish_zsd_1250_metal,max_delays_ns,10.8
stonefish_zsd_1250_metal,period_ns,0.8
stonefish_zsd_1250_metal,power_mw,325.18
stonefish_zsd_1250_metal,setup_slack_ns,0.004025
stonefish_zsd_1250_metal,synth_cells,21325
stonefish_zsd_1250_metal,timed_endpoints,48444
stonefish_zsd_1250_metal,wire_length_um,865135
stonefish_zsd_eco,bench_cycles,3388
stonefish_zsd_eco,bench_first_pair_latency_cycles,13
stonefish_zsd_eco,bench_pairs_per_kcycle,31934
stonefish_zsd_eco,cell_area_um2,6331
stonefish_zsd_eco,core_area_um2,14674
stonefish_zsd_eco,die_area_um2,98502
stonefish_zsd_eco,excepted_endpoints,656
stonefish_zsd_eco,exceptions,16
stonefish_zsd_eco,hold_slack_ns,0.01318
stonefish_zsd_eco,max_delays_ns,10.889
stonefish_zsd_eco,period_ns,0.8888
stonefish_zsd_eco,power_mw,294.36
stonefish_zsd_eco,setup_slack_ns,0.085591
stonefish_zsd_eco,synth_cells,21710
stonefish_zsd_eco,timed_endpoints,48444
stonefish_zsd_eco,wire_length_um,800920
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
zsd_slice,synth_cells,20611
zsd_slice,timed_endpoints,25266
zsd_slice,wire_length_um,245800
zsd_slice_1250,bench_cycles,3391
zsd_slice_1250,bench_first_pair_latency_cycles,13
zsd_slice_1250,bench_pairs_per_kcycle,31934
zsd_slice_1250,cell_area_um2,3957.35
zsd_slice_1250,core_area_um2,19546.8
zsd_slice_1250,die_area_um2,19760.4
zsd_slice_1250,excepted_endpoints,0
zsd_slice_1250,exceptions,2
zsd_slice_1250,hold_slack_ns,0.014282
zsd_slice_1250,period_ns,0.8
zsd_slice_1250,power_mw,72.788
zsd_slice_1250,setup_slack_ns,0.033958
zsd_slice_1250,synth_cells,20763
zsd_slice_1250,timed_endpoints,25294
zsd_slice_1250,wire_length_um,236415
zsd_slice_1250_compact,bench_cycles,3395
zsd_slice_1250_compact,bench_first_pair_latency_cycles,13
zsd_slice_1250_compact,bench_pairs_per_kcycle,31934
zsd_slice_1250_compact,cell_area_um2,3942.14
zsd_slice_1250_compact,core_area_um2,16557
zsd_slice_1250_compact,die_area_um2,16755.3
zsd_slice_1250_compact,excepted_endpoints,0
zsd_slice_1250_compact,exceptions,2
zsd_slice_1250_compact,hold_slack_ns,0.015245
zsd_slice_1250_compact,period_ns,0.8
zsd_slice_1250_compact,power_mw,73.1064
zsd_slice_1250_compact,setup_slack_ns,0.061744
zsd_slice_1250_compact,synth_cells,20829
zsd_slice_1250_compact,timed_endpoints,25294
zsd_slice_1250_compact,wire_length_um,229828
zsd_slice_1250_lp,bench_cycles,3395
zsd_slice_1250_lp,bench_first_pair_latency_cycles,13
zsd_slice_1250_lp,bench_pairs_per_kcycle,31934
zsd_slice_1250_lp,cell_area_um2,3971.29
zsd_slice_1250_lp,core_area_um2,16557
zsd_slice_1250_lp,die_area_um2,16755.3
zsd_slice_1250_lp,excepted_endpoints,0
zsd_slice_1250_lp,exceptions,2
zsd_slice_1250_lp,hold_slack_ns,0.010366
zsd_slice_1250_lp,period_ns,0.8
zsd_slice_1250_lp,power_mw,59.269
zsd_slice_1250_lp,setup_slack_ns,0.0466
zsd_slice_1250_lp,synth_cells,20934
zsd_slice_1250_lp,timed_endpoints,24416
zsd_slice_1250_lp,wire_length_um,236291
zsd_slice_1250_metal,bench_cycles,3395
zsd_slice_1250_metal,bench_first_pair_latency_cycles,13
zsd_slice_1250_metal,bench_pairs_per_kcycle,31934
zsd_slice_1250_metal,cell_area_um2,3957.35
zsd_slice_1250_metal,core_area_um2,19546.8
zsd_slice_1250_metal,die_area_um2,19760.4
zsd_slice_1250_metal,excepted_endpoints,0
zsd_slice_1250_metal,exceptions,2
zsd_slice_1250_metal,hold_slack_ns,0.014257
zsd_slice_1250_metal,period_ns,0.8
zsd_slice_1250_metal,power_mw,72.7775
zsd_slice_1250_metal,setup_slack_ns,0.035096
zsd_slice_1250_metal,synth_cells,20829
zsd_slice_1250_metal,timed_endpoints,25294
zsd_slice_1250_metal,wire_length_um,236419
zsd_slice_eco,bench_cycles,3388
zsd_slice_eco,bench_first_pair_latency_cycles,13
zsd_slice_eco,bench_pairs_per_kcycle,31934
zsd_slice_eco,cell_area_um2,3883.5
zsd_slice_eco,core_area_um2,19547
zsd_slice_eco,die_area_um2,19760
zsd_slice_eco,excepted_endpoints,0
zsd_slice_eco,exceptions,2
zsd_slice_eco,hold_slack_ns,0.012144
zsd_slice_eco,period_ns,0.8888
zsd_slice_eco,power_mw,65.737
zsd_slice_eco,setup_slack_ns,0.04818
zsd_slice_eco,synth_cells,20526
zsd_slice_eco,timed_endpoints,25294
zsd_slice_eco,wire_length_um,247010
