# Hand-off constraints

# Load the slow corner
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ZSU_ODB)
read_spef $::env(ZSU_SPEF)

# Read the constraints of one mode with the tree built
set mode $::env(ZSU_MODE)
set ::clock_tree_built 1
read_sdc constraints/zsu.sdc
set_propagated_clock [all_clocks]

# Write them as the timer holds them
set sdc $::env(ZSU_OUT)/zsu_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"
