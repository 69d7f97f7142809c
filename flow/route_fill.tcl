# Repair and fill before detailed routing

# Repair slew, capacitance and hold before detailed routing
# After the flow's own repair on global-route wires, long wires are split, design rules are repaired again
# with margins, then hold is repaired with the test controls free, so that the shift paths are repaired too,
# then setup in func mode with scan_en and test_mode held low. The global route's layer settings are set
# again first.
source [file join $::env(ZSU_FLOW) route_setup.tcl]
set_propagated_clock [all_clocks]
proc zsu_design_rule_misses {} {
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts [format "zsu: %d slew and %d capacitance violations" $slews $caps]
    return [expr {$slews + $caps}]
}

# Split wires over 1,000 um on placement estimates
# A 1,000 um signal wire has about 173 fF, which leaves room for its loads under the kit's 300 fF limit less
# the 20% margin, and its own delay at the slow corner stays near 0.2 ns. The resizer's own repeater
# spacing for its strongest buffer is 1,471 um, which would leave no room. The split runs on placement
# estimates,
# because on global-route wires repair_design with a wire limit had covered only 25,000 of 56,000 nets
# after 26 minutes in run R10.
# The rev B hook drivers are dont_touch, and the split stopped with RSZ-3006 where it wanted a buffer in
# front of one of them in run R10. They are released for the split and kept again after it. The spare
# cells stay dont_touch.
set wire_limit 1000
set rule_margin 20
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}
estimate_parasitics -placement
repair_design -max_wire_length $wire_limit -slew_margin $rule_margin -cap_margin $rule_margin -verbose
foreach inst $kept {
    $inst setDoNotTouch 1
}
detailed_placement

# Put diodes beside the macro inputs and the gates that the macros drive
# They go in ahead of the repairs below, which then time their load.
source [file join $::env(ZSU_FLOW) macro_diodes.tcl]
zsu_macro_diodes route
detailed_placement

# Route globally again and repair with margins on the new routes
# The global routes restored from the saved guides missed a pin of a net that the flow's repair had
# buffered (GRT-0304), and repair_design stopped with RSZ-0074, so the design is routed again here. The
# margins cover the difference between the global-route estimate and the extracted slow corner, where R8
# left 57 slew and 17 capacitance misses.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_before_repair.rpt
estimate_parasitics -global_routing
zsu_design_rule_misses
repair_design -slew_margin $rule_margin -cap_margin $rule_margin -verbose
repair_timing_helper -hold
set test_controls [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_controls
estimate_parasitics -global_routing
repair_timing_helper -setup -max_passes 200
unset_case_analysis $test_controls

# Give a pin that the repairs above took from its diode a new one
# A hold buffer in front of a macro input leaves the diode on the buffer's input net. The loop below
# legalizes the new diodes with the rest.
zsu_macro_diodes route_repair

# Legalize the new cells and route the design again
# An incremental route of the repaired nets ended with congestion (GRT-0115) in run R8 and left no routes for
# the detailed router, while a full global route of the same placement had no overflow. The whole design is
# therefore routed again here, with the settings of the global route stage. Design rules are repaired on
# the new routes until none is left over its limit, at most three more times. Pins still over their limit
# are listed, and the routed ECO takes them on extracted wires.
set rounds 0
while 1 {
    detailed_placement
    global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
    estimate_parasitics -global_routing
    if {[zsu_design_rule_misses] == 0} break
    if {[incr rounds] > 3} {
        puts "zsu: WARNING design rule misses remain after $rounds repairs on global-route wires"
        report_check_types -max_slew -max_capacitance -violators
        break
    }
    repair_design -slew_margin $rule_margin -cap_margin $rule_margin -verbose
}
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
zsu_macro_diode_report

# Fill the rows with plain filler cells
# Decap cells break M1.b in the kit's deck, and fillers placed before detailed routing leave it clean.
filler_placement $::env(FILL_CELLS)
check_placement
source [file join $::env(ZSU_FLOW) check_supplies.tcl]
