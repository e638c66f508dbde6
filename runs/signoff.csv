name,figure,value
tmc_tile,bench_latency_cycles,43
tmc_tile,bench_latency_spread_cycles,0
tmc_tile,bench_muons,384
tmc_tile,bench_tracks_per_crossing,288
tmc_tile,cell_area_um2,5131.82
tmc_tile,core_area_um2,7533.46
tmc_tile,die_area_um2,7916.99
tmc_tile,excepted_endpoints,0
tmc_tile,exceptions,2
tmc_tile,hold_slack_ns,0.012876
tmc_tile,period_ns,0.9596
tmc_tile,power_mw,3.75129
tmc_tile,setup_slack_ns,0.005257
tmc_tile,synth_cells,23121
tmc_tile,timed_endpoints,33272
tmc_tile,wire_length_um,179565
tmc_top,bench_latency_cycles,43
tmc_top,bench_latency_spread_cycles,0
tmc_top,bench_muons,384
tmc_top,bench_tracks_per_crossing,288
tmc_top,cell_area_um2,4381.32
tmc_top,core_area_um2,167259
tmc_top,die_area_um2,169786
tmc_top,excepted_endpoints,3808
tmc_top,exceptions,24
tmc_top,hold_slack_ns,0.003233
tmc_top,max_delays_ns,0.9596
tmc_top,period_ns,0.9596
tmc_top,power_mw,79.4538
tmc_top,setup_slack_ns,0.013119
tmc_top,synth_cells,12469
tmc_top,timed_endpoints,37712
tmc_top,wire_length_um,1.19124e+06
