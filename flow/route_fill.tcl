# Fill before detailed routing

# Fill the rows with plain filler cells
# Decap cells break M1.b in the kit's deck, and fillers placed before detailed routing leave it clean.
filler_placement $::env(FILL_CELLS)
check_placement
source [file join $::env(ZSU_FLOW) check_supplies.tcl]
