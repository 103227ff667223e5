name,figure,value
sandpiper,bench_latency_cycles,30
sandpiper,bench_offered_batches,163
sandpiper,bench_pairs_offered,3.53
sandpiper,bench_pairs_per_crossing,3
sandpiper,cell_area_um2,1.60612e+06
sandpiper,core_area_um2,3.83651e+06
sandpiper,die_area_um2,7.6176e+06
sandpiper,excepted_endpoints,1062
sandpiper,exceptions,51
sandpiper,hold_slack_ns,0.049321
sandpiper,latency_spread_cycles,0
sandpiper,max_delays_ns,8.333
sandpiper,multicycles,5
sandpiper,period_ns,8.333
sandpiper,power_mw,81.601
sandpiper,setup_slack_ns,0.018359
sandpiper,synth_cells,153309
sandpiper,timed_endpoints,137321
sandpiper,wire_length_um,7.41892e+06
