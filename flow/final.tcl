# Final views

set out $::env(ZSU_OUT)
read_db $::env(ZSU_ODB)

# Write the scan-inserted netlist without fill and antenna cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [$master getName] eq "sg13g2_antennanp"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/scan.v
puts "final: wrote $out/scan.v"

# Extract parasitics once and write them for each corner
# The kit gives one set of extraction rules, so the three files hold the same nominal values.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach corner {slow typ fast} {
    write_spef $out/final.spef_$corner
}
puts "final: wrote $out/final.spef_slow, _typ and _fast"
