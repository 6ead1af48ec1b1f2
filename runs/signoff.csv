name,figure,value
dmu,bench_accesses_per_kcycle,2869
dmu,bench_idle_reply_cycles,6
dmu,bench_lane_one_bank_reply_cycles,42
dmu,bench_one_bank_reply_cycles,22
dmu,cell_area_um2,5339.23
dmu,core_area_um2,15825.7
dmu,die_area_um2,16936.1
dmu,excepted_endpoints,560
dmu,exceptions,24
dmu,hold_slack_ns,0.007652
dmu,max_delays_ns,0.943
dmu,multicycles,-1
dmu,period_ns,0.943
dmu,power_mw,74.9299
dmu,setup_slack_ns,0.009429
dmu,synth_cells,29005
dmu,timed_endpoints,34378
dmu,wire_length_um,312893
