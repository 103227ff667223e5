name,figure,value
sandpiper,bench_latency_cycles,30
sandpiper,bench_offered_batches,163
sandpiper,bench_pairs_offered,3.53
sandpiper,bench_pairs_per_crossing,3
sandpiper,cell_area_um2,1.58902e+06
sandpiper,core_area_um2,3.83651e+06
sandpiper,die_area_um2,7.6176e+06
sandpiper,excepted_endpoints,1092
sandpiper,exceptions,51
sandpiper,hold_slack_ns,0.042895
sandpiper,latency_spread_cycles,0
sandpiper,max_delays_ns,8.333
sandpiper,multicycles,5
sandpiper,period_ns,8.333
sandpiper,power_mw,79.3457
sandpiper,setup_slack_ns,-0.636343
sandpiper,synth_cells,148306
sandpiper,timed_endpoints,132774
sandpiper,wire_length_um,7.25893e+06
