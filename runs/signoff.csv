name,figure,value
zsu,bench_pairs_per_kcycle,1000
zsu,cell_area_um2,862029
zsu,core_area_um2,3.41789e+06
zsu,die_area_um2,3.7446e+06
zsu,excepted_endpoints,1438
zsu,exceptions,8
zsu,hold_slack_ns,0.028775
zsu,max_delays_ns,7.5
zsu,period_ns,7.5
zsu,power_mw,59.5125
zsu,setup_slack_ns,0.192781
zsu,synth_cells,38047
zsu,timed_endpoints,23811
zsu,wire_length_um,3.39974e+06
