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
# The kit gives one set of nominal extraction rules. The slow corner takes the maximum and the fast
# corner the minimum wire capacitance, 12% above and below nominal, through the file's capacitance unit,
# so that the project checks and the hand-off views see the same wires as sign-off.
# write_spef stamps the header with the time of writing and has no option to leave it out, so the date
# is replaced by a fixed string and two builds of one database write the same file.
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
foreach {corner unit} {slow 1.12 typ 1 fast 0.88} {
    set spef $out/final.spef_$corner
    write_spef $spef
    exec sed -i -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" -e {1,20s/^\*DATE ".*"$/*DATE "not recorded"/} $spef
    foreach line [list "*C_UNIT $unit PF" {*DATE "not recorded"}] {
        if {[catch {exec grep -m1 -x -F $line $spef}]} {
            error "$spef has no line '$line'"
        }
    }
}
puts "final: wrote $out/final.spef_slow, _typ and _fast (capacitance 1.12, 1 and 0.88 of nominal)"
