# Spares and scan chains after global placement

# Add the spare groups, then stitch the chains by location with the spare flops on them
source [file join $::env(ZSU_FLOW) spares.tcl]
source [file join $::env(ZSU_FLOW) scan.tcl]

# Build the evaluator fan-out trees
source [file join $::env(ZSU_FLOW) evaluator_fanout.tcl]

# Connect the supplies of the new cells
source [file join $::env(ZSU_FLOW) check_supplies.tcl]

source [file join $::env(ZSU_FLOW) check_constraints.tcl]
