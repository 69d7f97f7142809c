# Database with the central spare groups removed

read_db $::env(ZSU_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Collect the groups
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([^_]+)_} [string map {\\ ""} [$inst getName]] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    puts "selftest: no spare group in $::env(ZSU_ODB)"
    exit 1
}

# Remove the groups within 200 um of the center
# The groups are laid out for a 90 um reach, so one group alone leaves no cell beyond 100 um.
set radius [expr {200.0 * [$block getDbUnitsPerMicron]}]
set removed 0
dict for {group insts} $groups {
    lassign [[lindex $insts 0] getLocation] x y
    if {hypot($x - $middle_x, $y - $middle_y) > $radius} continue
    foreach inst $insts {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    incr removed
}
puts "selftest: removed $removed spare groups within 200 um of the core center"
write_db $::env(ZSU_DAMAGED)
