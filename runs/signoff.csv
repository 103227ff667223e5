name,figure,value
sandpiper,bench_latency_cycles,30
sandpiper,bench_offered_batches,163
sandpiper,bench_pairs_offered,3.53
sandpiper,bench_pairs_per_crossing,3
sandpiper,cell_area_um2,1.57474e+06
sandpiper,core_area_um2,3.83651e+06
sandpiper,die_area_um2,7617600
sandpiper,excepted_endpoints,1062
sandpiper,exceptions,51
sandpiper,hold_slack_ns,-0.063151
sandpiper,latency_spread_cycles,0
sandpiper,max_delays_ns,8.333
sandpiper,multicycles,5
sandpiper,period_ns,8.333
sandpiper,power_mw,78.2103
sandpiper,setup_slack_ns,-1.28508
sandpiper,synth_cells,148306
sandpiper,timed_endpoints,131833
sandpiper,wire_length_um,7.2573e+06
