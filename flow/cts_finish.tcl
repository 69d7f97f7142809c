# Clock tree finish

# Read the constraints again with the tree built
# Port delays count from the registers' mean clock arrival, which exists only now. ORFS has dropped
# SDC_FILE by this stage, so the path comes in ZSU_SDC.
set ::clock_tree_built 1
read_sdc $::env(ZSU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the early leaves, then clock the banks ahead of their flops
source [file join $::env(ZSU_FLOW) clock_skew.tcl]
source [file join $::env(ZSU_FLOW) clock_banks.tcl]
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
