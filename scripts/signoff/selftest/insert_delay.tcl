# Database with delay cells inserted before one pin

# ZSU_TARGET names an instance pattern and a pin, for example *u_update*result_count*/D
read_db $::env(ZSU_ODB)
set block [ord::get_db_block]
set pattern [file dirname $::env(ZSU_TARGET)]
set pin_name [file tail $::env(ZSU_TARGET)]
set count [expr {[info exists ::env(ZSU_DELAY_CELLS)] ? $::env(ZSU_DELAY_CELLS) : 4}]

# Find the first matching pin
set target NULL
foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        set target [$inst findITerm $pin_name]
        if {$target ne "NULL"} break
    }
}
if {$target eq "NULL" || [$target getNet] eq "NULL"} {
    puts "selftest: no connected pin matches $::env(ZSU_TARGET)"
    exit 1
}

# Insert a chain of delay cells between the pin and its net
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [[$target getInst] getLocation] x y
set net [$target getNet]
$target disconnect
for {set index 0} {$index < $count} {incr index} {
    set cell [odb::dbInst_create $block $master selftest_delay_$index]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block selftest_delay_net_$index]
    [$cell findITerm X] connect $net
}
$target connect $net
puts "selftest: $count delay cells before [[$target getInst] getName]/$pin_name"
write_db $::env(ZSU_DAMAGED)
