name,figure,value
tmc_tile,bench_latency_cycles,43
tmc_tile,bench_latency_spread_cycles,0
tmc_tile,bench_muons,384
tmc_tile,bench_tracks_per_crossing,288
tmc_tile,cell_area_um2,5046.04
tmc_tile,core_area_um2,7533.46
tmc_tile,die_area_um2,7916.99
tmc_tile,excepted_endpoints,0
tmc_tile,exceptions,2
tmc_tile,hold_slack_ns,0.009099
tmc_tile,period_ns,0.9596
tmc_tile,power_mw,3.80486
tmc_tile,setup_slack_ns,0.011091
tmc_tile,synth_cells,22869
tmc_tile,timed_endpoints,32408
tmc_tile,wire_length_um,178811
tmc_top,bench_latency_cycles,43
tmc_top,bench_latency_spread_cycles,0
tmc_top,bench_muons,384
tmc_top,bench_tracks_per_crossing,288
tmc_top,cell_area_um2,4905.95
tmc_top,core_area_um2,167259
tmc_top,die_area_um2,169786
tmc_top,excepted_endpoints,3808
tmc_top,exceptions,24
tmc_top,hold_slack_ns,0.008234
tmc_top,max_delays_ns,0.9596
tmc_top,period_ns,0.9596
tmc_top,power_mw,125.603
tmc_top,setup_slack_ns,0.011981
tmc_top,synth_cells,12487
tmc_top,timed_endpoints,37736
tmc_top,wire_length_um,1.18688e+06
