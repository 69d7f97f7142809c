# Hand-off timing model

# Load one corner
# Each corner gets a session of its own, because with several loaded the fast model takes the slow
# corner's clock-to-output.
set corner $::env(ZSU_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells suffix
read_liberty $kit/lib/$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $srams/${macro}_$suffix.lib
}
read_db $::env(ZSU_ODB)
read_spef $::env(ZSU_SPEF)

# Read the functional constraints without input drivers
# write_timing_model adds a port's driving cell to every arc, which would show the top a better hold
# than the block has. set_driving_cell is ignored while the constraints are read.
set ::env(ZSU_MODE) func
set ::clock_tree_built 1
rename set_driving_cell zsu_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/zsu.sdc
rename set_driving_cell {}
rename zsu_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write the model
set lib $::env(ZSU_OUT)/zsu_$corner.lib
write_timing_model -library_name [string map {sg13g2_stdcell zsu} $cells] -cell_name zsu $lib
puts "handoff: wrote $lib"
