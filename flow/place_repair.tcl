# Placement timing repair

# Keep the rev B hook drivers again
foreach inst $::zsu_released {
    $inst setDoNotTouch 1
}

# Hold the rev B borrows and tie sites to their targets
# The clock tree stage and the routed ECO hold them too. Placement did not, and lane 1's equality net
# reached the routed ECO 1.45 to 1.56 ns behind its target in R20 and in a clean rebuild of its flow.
source [file join $::env(ZSU_FLOW) loop_reserve.tcl]
source [file join $::env(ZSU_FLOW) tie_reserve.tcl]
zsu_tie_budget

# Repair setup before detailed placement
# ORFS repairs setup only after the clock tree. The quasi-static registers in the corridor (the working
# sample positions, for one) reach the plane evaluators over hundreds of um and need their buffer trees
# before the placed timing means anything. Only the worst tenth of the failing endpoints is taken here,
# because repairing all of them took four minutes of the CI budget. The rest waits for the tree.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper -setup -skip_last_gasp
