name,figure,value
zsu_revb,bench_pairs_per_kcycle,1000
zsu_revb,cell_area_um2,781417
zsu_revb,core_area_um2,3.41789e+06
zsu_revb,die_area_um2,3.7446e+06
zsu_revb,excepted_endpoints,1442
zsu_revb,exceptions,8
zsu_revb,hold_slack_ns,0.080124
zsu_revb,max_delays_ns,7.5
zsu_revb,period_ns,7.5
zsu_revb,power_mw,45.1328
zsu_revb,setup_slack_ns,0.054764
zsu_revb,synth_cells,38151
zsu_revb,timed_endpoints,23817
zsu_revb,wire_length_um,3.37303e+06
