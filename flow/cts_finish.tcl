# Clock tree finish

# Read the constraints again with the tree built
# Port delays count from the registers' mean clock arrival, which exists only now. ORFS has dropped
# SDC_FILE by this stage, so the path comes in ZSU_SDC.
set ::clock_tree_built 1
read_sdc $::env(ZSU_SDC)
set_propagated_clock [all_clocks]

# Estimate clock wires as the router lays them
# The platform's clock wire model is Metal2 (2.49 ohm/um). The routed R6 clock nets ran 23% on Metal2, 43% on
# Metal3 and 34% on Metal4 and Metal5, which averages 1.47 ohm/um and 0.175 fF/um. With the platform's model
# the extracted banks led their flops by up to 0.2 ns more than estimated.
set_wire_rc -clock -resistance 1.47e-3 -capacitance 1.75e-4
estimate_parasitics -placement

# Buffer the far clock pins, balance the early leaves, then clock the banks ahead of their flops
source [file join $::env(ZSU_FLOW) clock_split.tcl]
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
