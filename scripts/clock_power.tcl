# Clock network power at the clock tree stage

source [file join [file dirname [info script]] signoff common.tcl]
source [file join [file dirname [info script]] cell_kinds.tcl]
set check::name clock_power

set root [file normalize [file join [file dirname [info script]] ..]]
set odb [check::env_or ZSU_ODB build/zsu/cts.odb]
set report [check::env_or ZSU_REPORT ""]
check::need_file $odb

# Read the typical corner of the cells and the SRAMs
set libraries [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro $check::macros {
    lappend libraries $check::srams/${macro}_typ_1p20V_25C.lib
}
foreach library $libraries {
    check::need_file $library
    read_liberty $library
}
check::read_layout $odb

# Estimate wires from the placement as the stage reports do
# flow/rc.tcl knows the scales of the slow and fast corners only, so wire capacitance carries the slow
# corner's 1.12 here, against 1.0 in a typical extraction.
set ::zsu_rc_corner slow
source $root/flow/rc.tcl
check::read_constraints func [check::env_or ZSU_SDC $root/constraints/zsu.sdc]
estimate_parasitics -placement

# Sort the clock cells and the clock sinks by group and clock port
set clock_pins {A X Y CLK GCLK A_CLK B_CLK}
set members [dict create]
set pins [dict create]
set drivers [dict create]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    set group [group_of $name $master]
    if {$group eq "spares" && [string match sg13g2_*df* [$master getName]]} {
        set group spare_flops
    }
    if {$group ni {trunk tree balance gates flops spare_flops sram}} continue
    set sta_inst [sta::find_instance $name]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        check::fail "OpenSTA does not know instance $name"
    }
    set source [clock_source $inst]
    dict lappend members $group [list $inst $sta_inst $source]
    foreach pin [get_pins -of_objects $sta_inst] {
        set pin_name [get_property $pin lib_pin_name]
        if {$group in {flops spare_flops sram} && $pin_name ni {CLK A_CLK B_CLK}} continue
        if {$pin_name in $clock_pins} {
            dict lappend pins $source $pin
        }
    }
    if {$group eq "sram"} {
        incr macros
    }
    if {$group in {flops spare_flops sram}} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [$driver getInst] 1
            }
        }
    }
}
if {$macros != 12} {
    check::fail "found $macros macros, not 12"
}

# Hold every data net still and toggle every clock pin in each cycle of its clock
# OpenSTA gives the clock's activity only to pins ahead of the clock gates, and below them propagates
# the activity of the enable through the gate's function. Every pin of the tree is set here instead, so
# every clock gate counts as always enabled. With the data still, a flop counts only its clock pin.
set_power_activity -global -activity 0 -duty 0.5
dict for {source source_pins} $pins {
    if {$source eq "no port"} {
        check::fail "[llength $source_pins] clock pins reach no clock port"
    }
    set_power_activity -pins $source_pins -activity 2 -duty 0.5 -clock [get_clocks $source]
}

# Add up each group
# Clock cells count whole. Sinks count the internal power of their clock pins, with no leakage, because
# the switching power of the pin capacitance falls to the cell that drives it.
set scene [sta::cmd_scene]
set rows {
    trunk "clock trunk (clktrunk, clktap)"
    tree "clock tree below the taps"
    balance "balance delays and dummy loads"
    gates "clock gates and their clones"
    other "other drivers of sink clock pins"
    flops "flip-flops outside the spare groups, clock pin"
    spare_flops "spare flops, clock pin"
    sram "SRAM macros, clock pins with no access"
}
foreach key [dict keys $rows] {
    dict set count $key 0
    foreach part {internal switching leakage total} {
        dict set watts $key $part 0.0
    }
}
set masters [dict create]
proc add_group {group entries} {
    global scene count watts masters
    foreach entry $entries {
        lassign $entry inst sta_inst source
        lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
        if {$group in {flops spare_flops sram}} {
            set switching 0.0
            set leakage 0.0
            set total $internal
        }
        dict incr count $group
        foreach part {internal switching leakage total} {
            dict set watts $group $part [expr {[dict get $watts $group $part] + [set $part]}]
        }
        if {$group in {trunk tree balance gates}} {
            set key [list $group $source [[$inst getMaster] getName]]
            if {![dict exists $masters $key]} {
                dict set masters $key {0 0.0}
            }
            lassign [dict get $masters $key] cells cells_watts
            dict set masters $key [list [incr cells] [expr {$cells_watts + $total}]]
        }
    }
}
foreach group {trunk tree balance gates flops spare_flops} {
    add_group $group [dict get $members $group]
}

# Add any other cell that drives a sink's clock pin
foreach inst [dict keys $drivers] {
    set name [string map {\\ ""} [$inst getName]]
    if {[group_of $name [$inst getMaster]] in {trunk tree balance gates}} continue
    lassign [sta::instance_power [sta::find_instance $name] $scene] internal switching leakage total
    dict incr count other
    foreach part {internal switching leakage total} {
        dict set watts other $part [expr {[dict get $watts other $part] + [set $part]}]
    }
    puts "clock_power: $name ([[$inst getMaster] getName]) drives a clock pin"
}

# Count the SRAM clock pins with every enable low
# The kit's SRAM models put the energy of a read or a write on the clock pin, with a when condition on
# the enables, and at a duty of 0.5 half the edges would count an access, which no tree changes. The
# global setting outranks a pin's own in OpenSTA, so the macros come last, with every data net low.
set_power_activity -global -activity 0 -duty 0
add_group sram [dict get $members sram]

# Print the rows and their sum
set sum 0.0
foreach key [dict keys $rows] {
    set sum [expr {$sum + [dict get $watts $key total]}]
}
if {[dict get $count tree] == 0 || [dict get $count flops] == 0 || $sum <= 0.0} {
    check::fail "no clock tree or no flops in $odb"
}
set lines {}
lappend lines "clock network power of $odb"
lappend lines "typical corner (1.20 V, 25 C), func mode, propagated clocks, placement estimate of the wires"
lappend lines "every clock pin toggles in every cycle of its clock and every clock gate is enabled"
lappend lines "data nets are still, and the SRAM clock pins are counted with their enables low"
lappend lines ""
lappend lines [format "%-48s %6s %9s %9s %9s %9s %7s" group cells internal switching leakage mW %]
foreach {key title} $rows {
    set figures [lmap part {internal switching leakage total} {expr {[dict get $watts $key $part] * 1e3}}]
    lappend lines [format "%-48s %6d %9.3f %9.3f %9.4f %9.3f %7.2f" $title [dict get $count $key] {*}$figures \
        [expr {100.0 * [dict get $watts $key total] / $sum}]]
}
lappend lines [format "%-48s %6s %9s %9s %9s %9.3f %7.2f" total "" "" "" "" [expr {$sum * 1e3}] 100.0]
lappend lines ""
lappend lines [format "%-32s %-8s %-14s %6s %9s" "clock cells by master" port master cells mW]
foreach group {trunk tree balance gates} {
    foreach key [lsort -dictionary [dict keys $masters [list $group *]]] {
        lassign $key group source cell
        lassign [dict get $masters $key] cells cells_watts
        lappend lines [format "%-32s %-8s %-14s %6d %9.3f" [dict get $rows $group] $source $cell $cells \
            [expr {$cells_watts * 1e3}]]
    }
}

set text [join $lines \n]
puts $text
if {[write_report $report $text]} {
    check::say "wrote $report"
}
check::say [format "PASS (%.3f mW in the clock network)" [expr {$sum * 1e3}]]
