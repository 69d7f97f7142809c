name,figure,value
zsu,bench_pairs_per_kcycle,1000
zsu,cell_area_um2,909455
zsu,core_area_um2,3.41789e+06
zsu,die_area_um2,3.7446e+06
zsu,excepted_endpoints,1382
zsu,exceptions,8
zsu,hold_slack_ns,-0.006275
zsu,max_delays_ns,7.5
zsu,period_ns,7.5
zsu,power_mw,67.4786
zsu,setup_slack_ns,-1.14635
zsu,synth_cells,37738
zsu,timed_endpoints,23401
zsu,wire_length_um,3.49681e+06
