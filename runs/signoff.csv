name,figure,value
dmu,bench_accesses_per_kcycle,2869
dmu,bench_idle_reply_cycles,6
dmu,bench_lane_one_bank_reply_cycles,42
dmu,bench_one_bank_reply_cycles,22
dmu,cell_area_um2,5524.3
dmu,core_area_um2,15825.7
dmu,die_area_um2,16936.1
dmu,excepted_endpoints,560
dmu,exceptions,24
dmu,hold_slack_ns,0.008114
dmu,max_delays_ns,0.943
dmu,multicycles,-1
dmu,period_ns,0.943
dmu,power_mw,75.1119
dmu,setup_slack_ns,0.007773
dmu,synth_cells,28763
dmu,timed_endpoints,34378
dmu,wire_length_um,313584
