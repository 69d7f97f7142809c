# Placement finish

# Repair setup again on the legal placement and legalize the changes
# The first repair runs on the global placement, whose wires legalization lengthens. A second short pass
# with the last-gasp sizing brought the worst setup slack from -0.60 to -0.31 ns in seven seconds. The
# detailed placement step loads the platform's wire RC, so the flow's own is loaded again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join $::env(ZSU_FLOW) loop_reserve.tcl]
source [file join $::env(ZSU_FLOW) tie_reserve.tcl]
zsu_tie_budget
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max

# Check the supply connections of every cell
source [file join $::env(ZSU_FLOW) check_supplies.tcl]
