# Placement timing repair

# Repair setup before detailed placement
# ORFS repairs setup only after the clock tree. The quasi-static registers in the corridor (the working
# sample positions, for one) reach the plane evaluators over hundreds of um and need their buffer trees
# before the placed timing means anything. Only the worst tenth of the failing endpoints is taken here,
# because repairing all of them took four minutes of the CI budget. The rest waits for the tree.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper -setup -skip_last_gasp
