# Repair and fill before detailed routing

# Repair slew, capacitance and hold on the global-route wires
# The flow's own repair after global routing is skipped (see config.mk), and without one the routed R6
# database had 233 slow-corner slew and 98 capacitance misses on long nets and weak fanout buffers. Here the
# design rules are repaired, then hold with the test controls free, so that the shift paths are repaired
# too, then setup in func mode with scan_en and test_mode held low. A pass limit keeps setup repair from
# stalling on a path that sign-off does not time. The global route's layer settings are set again first.
source [file join $::env(ZSU_FLOW) route_setup.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
proc zsu_report_design_rules {} {
    puts [format "zsu: %d slew and %d capacitance violations" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count]]
}
zsu_report_design_rules
repair_design_helper
repair_timing_helper -hold
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
estimate_parasitics -global_routing
repair_timing_helper -setup -max_passes 200
unset_case_analysis $test_controls

# Legalize the new cells and route the design again
# An incremental route of the repaired nets ended with congestion (GRT-0115) in run R8 and left no routes for
# the detailed router, while a full global route of the same placement had no overflow. The whole design is
# therefore routed again here, with the settings of the global route stage.
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
zsu_report_design_rules
set_case_analysis 0 $test_controls
report_worst_slack -max
report_worst_slack -min
unset_case_analysis $test_controls

# Repair antennas again with margin
# The detailed routes differ from the global ones, and the R6 and R7 databases had 11 and 17 antenna
# misses after detailed routing, each costing another routing round in the ECO. A 30% ratio margin here
# leaves room for that difference.
repair_antennas -ratio_margin 30 -iterations 5
check_placement

# Fill the rows with plain filler cells
# Decap cells break M1.b in the kit's deck, and fillers placed before detailed routing leave it clean.
filler_placement $::env(FILL_CELLS)
check_placement
source [file join $::env(ZSU_FLOW) check_supplies.tcl]
