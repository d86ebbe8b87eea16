name,figure,value
kiska_irc,bench_cycles_per_vector,18
kiska_irc,bench_group_cycles_max,414
kiska_irc,bench_lanes,2
kiska_irc,cell_area_um2,9916.98
kiska_irc,core_area_um2,36274.2
kiska_irc,die_area_um2,38348.8
kiska_irc,excepted_endpoints,151
kiska_irc,exceptions,8
kiska_irc,hold_slack_ns,0.009112
kiska_irc,lane_cycles_per_vector,36
kiska_irc,max_delays_ns,0.889
kiska_irc,period_ns,0.889
kiska_irc,power_mw,66.814
kiska_irc,setup_slack_ns,6.1e-05
kiska_irc,synth_cells,75973
kiska_irc,timed_endpoints,41354
kiska_irc,wire_length_um,661531
