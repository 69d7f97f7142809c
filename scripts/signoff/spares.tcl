# Spare cell groups and the spare-cell map

source [file join [file dirname [info script]] common.tcl]
set check::name spares

set min_area_pct 3.0
set max_distance 100.0
set min_flops 2

# Spare cells are named spare_GROUP_ROLE, so the group is the field after the prefix
set prefix spare_
set odb [check::env_or ZSU_ODB build/zsu/placed.odb]
set map [check::env_or ZSU_SPARE_MAP build/zsu/spare_cells.csv]
check::read_layout $odb
set block [ord::get_db_block]

set failures {}
proc miss {message} {
    global failures
    check::say "miss: $message"
    lappend failures $message
}

# Sort standard cells into spares and the rest
set cell_area 0.0
set spare_area 0.0
set cells {}
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {[check::um [$master getWidth]] * [check::um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^${prefix}(\[^_\]+)_" $name -> group]} {
        set spare_area [expr {$spare_area + $area}]
        dict lappend groups $group $inst
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        check::fail "cell $name is not placed"
    }
    set box [$inst getBBox]
    lappend cells [list $name [check::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [check::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
check::say [format "%d standard cells besides the spares, %.0f um2 of standard cells with %.0f um2 in %d spare groups" \
    [llength $cells] $cell_area $spare_area [dict size $groups]]
if {[llength $cells] == 0} {
    check::fail "no standard cell in $odb"
}

# Write the spare-cell map
file mkdir [file dirname $map]
set file [open $map w]
puts $file "group,cell,master,x_um,y_um"
set centers {}
foreach group [lsort -dictionary [dict keys $groups]] {
    set insts [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        puts $file [format "%s,%s,%s,%.3f,%.3f" $group [string map {\\ ""} [$inst getName]] \
            [[$inst getMaster] getName] [check::um $x] [check::um $y]]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [check::um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [check::um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    lappend centers [list $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
close $file
check::say "wrote the spare-cell map $map ([dict size $groups] groups)"

# Check the spare area
set area_pct [expr {100.0 * $spare_area / $cell_area}]
check::say [format "spare area %.2f%% of standard-cell area" $area_pct]
if {$area_pct < $min_area_pct} {
    miss [format "spare area %.2f%% under %.1f%%" $area_pct $min_area_pct]
}

# Check the distance from every cell's center to the nearest group's center
if {[dict size $groups] == 0} {
    check::fail [format "no spare group (instance prefix $prefix) in $odb, spare area %.2f%%" $area_pct]
}
set limit [expr {$max_distance * $max_distance}]
set farthest 0.0
set far_cell ""
set beyond 0
foreach cell $cells {
    lassign $cell name x y
    set nearest 1e18
    foreach center $centers {
        lassign $center group group_x group_y
        set distance [expr {($x - $group_x) ** 2 + ($y - $group_y) ** 2}]
        if {$distance < $nearest} {
            set nearest $distance
            if {$nearest <= $limit} break
        }
    }
    if {$nearest > $limit} {
        incr beyond
        if {$beyond <= 5} {
            check::say [format "cell %s at (%.1f, %.1f) is %.1f um from the nearest group" $name $x $y [expr {sqrt($nearest)}]]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell $name
        }
    }
}
if {$beyond} {
    miss [format "%d cells beyond %.0f um of a spare group, the farthest %s at %.1f um" \
        $beyond $max_distance $far_cell [expr {sqrt($farthest)}]]
} else {
    check::say [format "every cell within %.0f um of a spare group" $max_distance]
}

# Trace a net back to its source through buffers, delay cells, inverters and clock gates
proc source_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return undriven
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return port:[$term getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_buf_* - sg13g2_dly* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
            sg13g2_*lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default { return cell:$master/[[$driver getMTerm] getName] }
        }
    }
    return "too deep"
}

# Follow a scan flop's output forward to the next chain element through buffers and hold delay cells
proc next_in_chain {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} {
                return 1
            }
        }
        set buffer NULL
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
                return 1
            }
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dly)} [$master getName]]} {
                set buffer [[[$iterm getInst] findITerm X] getNet]
            }
        }
        set net $buffer
    }
    return 0
}

# Check each group's scan flops: core clock leaf, scan enable and both chain neighbours
set short_groups 0
dict for {group insts} $groups {
    set good 0
    foreach inst $insts {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set clock [source_of [[$inst findITerm CLK] getNet]]
        set enable [source_of [[$inst findITerm SCE] getNet]]
        set previous [source_of [[$inst findITerm SCD] getNet]]
        set problems {}
        if {$clock ne "port:core_clk"} {
            lappend problems "clock from $clock"
        }
        if {$enable ne "port:scan_en"} {
            lappend problems "scan enable from $enable"
        }
        if {![string match port:scan_in* $previous] && ![string match cell:sg13g2_sdf*/Q $previous]} {
            lappend problems "scan input from $previous"
        }
        if {![next_in_chain [[$inst findITerm Q] getNet]]} {
            lappend problems "output reaches no scan input or scan_out"
        }
        if {[llength $problems]} {
            check::say "group $group: flop $name: [join $problems {, }]"
        } else {
            incr good
        }
    }
    if {$good < $min_flops} {
        incr short_groups
        if {$short_groups <= 10} {
            check::say "group $group has $good scan flops on a core_clk leaf and a chain"
        }
    }
}
if {$short_groups} {
    miss "$short_groups groups with fewer than $min_flops scan flops on a core_clk leaf and a chain"
}
set figure [format "%d groups, %.2f%% of cell area, %d cells beyond %.0f um, %d groups short of scan flops" \
    [dict size $groups] $area_pct $beyond $max_distance $short_groups]
if {[llength $failures]} {
    check::fail $figure
}
check::say "PASS ($figure)"
