# Power and area by kind of cell

source [file join [file dirname [info script]] signoff common.tcl]
source [file join [file dirname [info script]] cell_kinds.tcl]
set check::name power_breakdown

set tsv [check::env_or ZSU_POWER_TSV build/signoff/zsu/power/instances.tsv]
set odb [check::env_or ZSU_ODB build/zsu/final.odb]
set report [check::env_or ZSU_REPORT ""]
check::need_file $tsv
check::need_file $odb

# Read the power of each instance
check::say "reading $tsv"
set file [open $tsv r]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    check::fail "line 1 of $tsv is not the header of a power table: '$header'"
}
set power [dict create]
set tsv_total 0.0
set number 1
while {[gets $file line] >= 0} {
    incr number
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    set numeric [expr {[llength $fields] == 6 && $name ne "" && $cell ne ""}]
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            set numeric 0
        }
    }
    if {!$numeric} {
        check::fail "line $number of $tsv cannot be read: '$line'"
    }
    # OpenSTA sums in single precision, so the parts miss the total by up to about 1e-7 of it. Antenna
    # diodes carry a small negative internal power from their Liberty tables.
    if {abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-18} {
        check::fail "line $number of $tsv: total_w $total is not the sum of its parts"
    }
    if {[dict exists $power $name]} {
        check::fail "line $number of $tsv repeats instance $name"
    }
    dict set power $name [list $cell $total]
    set tsv_total [expr {$tsv_total + $total}]
}
close $file
check::say "[dict size $power] instances, [format %.3f [expr {$tsv_total * 1e3}]] mW"

# Read the layout
check::read_layout $odb
set block [ord::get_db_block]
foreach key [dict keys $power_groups] {
    dict set count $key 0
    dict set area $key 0.0
    dict set watts $key 0.0
}

# Add up each group
# Sign-off writes names without the backslashes that escape brackets in the database.
set clock_cells {}
set found [dict create]
set unpowered {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $found $name]} {
        check::fail "two instances are named $name once backslashes are removed"
    }
    dict set found $name 1
    if {![dict exists $power $name]} {
        lappend unpowered $name
        continue
    }
    lassign [dict get $power $name] cell total
    if {$cell ne [$master getName]} {
        check::fail "$name is a $cell in $tsv and a [$master getName] in $odb"
    }
    set group [group_of $name $master]
    set size [area_of $master]
    dict incr count $group
    dict set area $group [expr {[dict get $area $group] + $size}]
    dict set watts $group [expr {[dict get $watts $group] + $total}]
    if {$group in {trunk tree balance gates}} {
        lappend clock_cells $inst
    }
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $size}]
    }
}

# Stop on instances that only one side knows
set missing {}
dict for {name entry} $power {
    if {![dict exists $found $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    check::say "[llength $missing] instances of $tsv are not in $odb, for example: [join [lrange $missing 0 4] {, }]"
    check::fail "instance [lindex $missing 0] of $tsv is not in the database"
}
if {[llength $unpowered]} {
    check::say "[llength $unpowered] instances of $odb have no row in $tsv, for example: [join [lrange $unpowered 0 4] {, }]"
    check::fail "instance [lindex $unpowered 0] has no power row"
}

# Check that the groups add up to both totals
# Standard-cell area is every instance that is neither a macro nor fill, antenna diodes included.
set group_watts 0.0
set group_area 0.0
set group_cells 0
foreach key [dict keys $power_groups] {
    set group_watts [expr {$group_watts + [dict get $watts $key]}]
    set group_cells [expr {$group_cells + [dict get $count $key]}]
    if {$key ni {sram fill}} {
        set group_area [expr {$group_area + [dict get $area $key]}]
    }
}
if {abs($group_watts - $tsv_total) > 1e-9 * $tsv_total} {
    check::fail "the groups hold [expr {$group_watts * 1e3}] mW and $tsv sums to [expr {$tsv_total * 1e3}] mW"
}
if {abs($group_area - $cell_area) > 1e-9 * $cell_area || $cell_area <= 0.0} {
    check::fail "the groups hold $group_area um2 and the standard cells of $odb cover $cell_area um2"
}
if {$group_cells != [dict size $power]} {
    check::fail "the groups hold $group_cells instances and $tsv has [dict size $power]"
}

# Print the groups
# Macro and fill areas stand in parentheses, because they are not standard-cell area.
set lines {}
lappend lines [format "%-38s %8s %12s %7s %9s %7s" group cells um2 % mW %]
foreach {key title} $power_groups {
    set size [dict get $area $key]
    if {$key in {sram fill}} {
        set area_text [format "(%.0f)" $size]
        set area_share ""
    } else {
        set area_text [format "%.0f" $size]
        set area_share [format "%.2f" [expr {100.0 * $size / $cell_area}]]
    }
    lappend lines [format "%-38s %8d %12s %7s %9.3f %7.2f" $title [dict get $count $key] $area_text $area_share \
        [expr {[dict get $watts $key] * 1e3}] [expr {100.0 * [dict get $watts $key] / $tsv_total}]]
}
lappend lines [format "%-38s %8d %12.2f %7.2f %9.3f %7.2f" total $group_cells $cell_area 100.0 \
    [expr {$tsv_total * 1e3}] 100.0]
lappend lines [format "%-38s %8d" "total without fill" [expr {$group_cells - [dict get $count fill]}]]
lappend lines ""

proc median {values} {
    set values [lsort -integer $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Add up the clock cells by port and master, and count the loads of each tree buffer
# A leaf buffer is one that drives the clock pin of a flop or a macro.
set masters [dict create]
set loads [dict create]
foreach inst $clock_cells {
    set name [string map {\\ ""} [$inst getName]]
    set master [$inst getMaster]
    set group [group_of $name $master]
    set source [clock_source $inst]
    set key [list $group $source [$master getName]]
    if {![dict exists $masters $key]} {
        dict set masters $key {0 0.0 0.0}
    }
    lassign [dict get $masters $key] cells cells_area cells_watts
    dict set masters $key [list [incr cells] [expr {$cells_area + [area_of $master]}] \
        [expr {$cells_watts + [lindex [dict get $power $name] 1]}]]
    if {$group ne "tree"} continue
    set output [$inst findITerm X]
    set count_loads 0
    set leaf 0
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            incr count_loads
            set load_master [[$iterm getInst] getMaster]
            if {[$load_master isBlock] || [string match sg13g2_*df* [$load_master getName]]} {
                set leaf 1
            }
        }
    }
    dict lappend loads [list $source all] $count_loads
    if {$leaf} {
        dict lappend loads [list $source leaf] $count_loads
    }
}

# Print the clock cells by port and master
lappend lines [format "%-38s %-8s %-14s %6s %9s %9s" "clock cells by master" port master cells um2 mW]
foreach group {trunk tree balance gates} {
    foreach key [lsort -dictionary [dict keys $masters [list $group *]]] {
        lassign $key group source cell
        lassign [dict get $masters $key] cells cells_area cells_watts
        lappend lines [format "%-38s %-8s %-14s %6d %9.0f %9.3f" [dict get $power_groups $group] $source $cell $cells \
            $cells_area [expr {$cells_watts * 1e3}]]
    }
}
lappend lines ""
foreach key [lsort [dict keys $loads]] {
    lassign $key source kind
    set values [dict get $loads $key]
    set title [expr {$kind eq "all" ? "every tree buffer" : "leaf buffers"}]
    lappend lines [format "loads per buffer on %s, %s (%d): min %d, median %g, max %d" $source $title \
        [llength $values] [tcl::mathfunc::min {*}$values] [median $values] [tcl::mathfunc::max {*}$values]]
}

# Compare with the sign-off report beside the table
set signoff_report [check::env_or ZSU_SIGNOFF_REPORT [file join [file dirname $tsv] .. report.json]]
lappend lines ""
if {[file isfile $signoff_report]} {
    set file [open $signoff_report r]
    set text [read $file]
    close $file
    if {![regexp {"cell_area_um2": ([0-9.eE+-]+)} $text -> signoff_area] ||
        ![regexp {"power_mw": ([0-9.eE+-]+)} $text -> signoff_power]} {
        check::fail "$signoff_report gives no cell_area_um2 or power_mw"
    }
    lappend lines [format "sign-off cell_area_um2 %.2f (standard cells and antenna diodes, no fill or macro), this table %.2f" \
        $signoff_area $cell_area]
    lappend lines [format "sign-off power_mw %.3f, this table %.3f" $signoff_power [expr {$tsv_total * 1e3}]]
    if {abs($signoff_area - $cell_area) > 0.01 || abs($signoff_power - $tsv_total * 1e3) > 1e-6} {
        check::fail "the totals differ from $signoff_report"
    }
} else {
    lappend lines "no sign-off report at $signoff_report, so the totals are not compared with it"
}

set text [join $lines \n]
puts $text
if {[write_report $report $text]} {
    check::say "wrote $report"
}
check::say [format "PASS (%.3f mW, %.2f um2 of standard cells)" [expr {$tsv_total * 1e3}] $cell_area]
