# Database with one spare group removed

read_db $::env(ZSU_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Pick the group nearest the core's center, so that its neighbours lie on every side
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
set nearest ""
set best 1e30
dict for {group insts} $groups {
    lassign [[lindex $insts 0] getLocation] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $group
    }
}

# Remove its cells
foreach inst [dict get $groups $nearest] {
    odb::dbInst_destroy $inst
}
puts "selftest: removed spare group $nearest"
write_db $::env(ZSU_DAMAGED)
