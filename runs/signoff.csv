name,figure,value
zsu,bench_pairs_per_kcycle,1000
zsu,cell_area_um2,781417
zsu,core_area_um2,3.41789e+06
zsu,die_area_um2,3.7446e+06
zsu,excepted_endpoints,1434
zsu,exceptions,8
zsu,hold_slack_ns,0.079904
zsu,max_delays_ns,7.5
zsu,period_ns,7.5
zsu,power_mw,45.3518
zsu,setup_slack_ns,0.060426
zsu,synth_cells,38047
zsu,timed_endpoints,23809
zsu,wire_length_um,3.3633e+06
