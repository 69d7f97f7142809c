# Floorplan and scan checks

set odb $::env(ZSU_ODB)
if {![file exists $odb]} {
    puts "check: $odb does not exist"
    exit 1
}
puts "check: reading $odb"
read_db $odb
set ::env(ZSU_FLOW) [file normalize flow]
source flow/setup.tcl

set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc box_um {box} {
    return [list [zsu::um [$box xMin]] [zsu::um [$box yMin]] [zsu::um [$box xMax]] [zsu::um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Check the outline
puts "check: outline"
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign $zsu::core x0 y0 x1 y1
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($ratio - 1.5) > 0.001} {
    fail "die is [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}] um, not 3:2"
} else {
    pass "die [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}] um, 3:2"
}
set margin [expr {min($x0 - $die_x0, $y0 - $die_y0, $die_x1 - $x1, $die_y1 - $y1)}]
if {$margin < 40.0} {
    fail "core margin $margin um is under 40 um"
} else {
    pass "core margin at least $margin um"
}

# Check utilization against the outline's sizing rule
# The core is sized for 53% of standard cells and macros, and the placed design may stray by 3 points.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[zsu::um [$master getWidth]] * [zsu::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set summary [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {abs($utilization - 53.0) > 3.0} {
    fail "$summary, target 53%"
} else {
    pass $summary
}

# Check macro rows: place, orientation, pin side, grid and overlaps
puts "check: macros"
set before $failures
set macros [zsu::find_macros]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
dict for {stack bank} $macros {
    foreach role $zsu::roles bottom $zsu::row_bottom {
        set inst [dict get $bank $role]
        set name [$inst getName]
        lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
        lappend macro_boxes [list $mx0 $my0 $mx1 $my1]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        set wanted [zsu::orientation $stack $role]
        if {[$inst getOrient] ne $wanted} {
            fail "macro $name is [$inst getOrient], not $wanted"
        }
        set x [expr {$stack == 0 ? $mx0 : $mx1}]
        set edge [expr {$stack == 0 ? $x0 : $x1}]
        if {abs($x - $edge) > 0.001 || abs($my0 - $bottom) > 0.006} {
            fail "macro $name at ($mx0, $my0), not in its row at y $bottom flush with the core edge $edge"
        }
        if {[$inst getBBox] ne "NULL" && ([[$inst getBBox] xMin] % $grid || [[$inst getBBox] yMin] % $grid)} {
            fail "macro $name is off the manufacturing grid"
        }
        if {$mx0 < $x0 || $my0 < $y0 || $mx1 > $x1 || $my1 > $y1} {
            fail "macro $name leaves the core"
        }

        # Find the side that the signal pins face
        set pin_y 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_y [expr {$pin_y + [zsu::um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]}]
            incr pins
        }
        set side [expr {$pin_y / $pins < ($my0 + $my1) / 2.0 ? "south" : "north"}]
        if {$side ne [dict get $zsu::facing $role]} {
            fail "macro $name faces $side, away from its channel"
        }
    }
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
        if {[overlaps [lindex $macro_boxes $i] [lindex $macro_boxes $j]]} {
            fail "macros $i and $j overlap"
        }
    }
}
if {$failures == $before} {
    pass "12 macros in their rows, facing their channels"
}

# Check keep-outs: no cell within a macro's halo, pin keep-out or a back-to-back gap
puts "check: keep-outs"
set zones {}
dict for {stack bank} $macros {
    dict for {role inst} $bank {
        lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
        set south [expr {[dict get $zsu::facing $role] eq "south" ? $zsu::pin_keepout : $zsu::halo}]
        set north [expr {[dict get $zsu::facing $role] eq "north" ? $zsu::pin_keepout : $zsu::halo}]
        lappend zones [list [$inst getName] [list [expr {$mx0 - $zsu::halo}] [expr {$my0 - $south + 0.01}] \
            [expr {$mx1 + $zsu::halo}] [expr {$my1 + $north - 0.01}]]]
    }
}
foreach upper {1 3} {
    set top [lindex $zsu::row_bottom $upper]
    set bottom [expr {[lindex $zsu::row_bottom [expr {$upper + 1}]] + $zsu::macro_height}]
    lappend zones [list "west gap below row $upper" [list $x0 $bottom [expr {$x0 + $zsu::wide_width}] $top]]
    lappend zones [list "east gap below row $upper" [list [expr {$x1 - $zsu::wide_width}] $bottom $x1 $top]]
}
set intruders 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[$inst getPlacementStatus] eq "NONE"} {
        fail "cell [$inst getName] is not placed"
        continue
    }
    set box [box_um [$inst getBBox]]
    foreach zone $zones {
        lassign $zone zone_name zone_box
        if {[overlaps $box $zone_box]} {
            if {$intruders < 10} {
                fail "cell [$inst getName] at ([lrange $box 0 1]) lies in the keep-out of $zone_name"
            }
            incr intruders
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$intruders} {
    fail "$intruders cells in keep-outs"
} else {
    pass "$cells cells clear of macro halos, pin keep-outs and row gaps"
}
if {$soft < 6} {
    fail "$soft soft blockages, not one at each of the six channel mouths"
} else {
    pass "$soft soft blockages at the channel mouths"
}

# Check pin sides and layers
puts "check: pins"
set metal5 [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
lassign $zsu::corridor corridor_west corridor_east
set misplaced 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pin [lindex [$term getBPins] 0]
    if {$pin eq "" || [$term getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [box_um $box] px0 py0 px1 py1
    set side inside
    if {$px0 <= $die_x0} { set side west }
    if {$px1 >= $die_x1} { set side east }
    if {$py0 <= $die_y0} { set side south }
    if {$py1 >= $die_y1} { set side north }
    switch -glob $name {
        rast_* { set wanted west }
        shd_* { set wanted east }
        hub_* { set wanted north }
        default { set wanted south }
    }
    set inside 1
    if {$wanted in {west east}} {
        set inside 0
        foreach channel $zsu::channels {
            lassign $channel bottom top
            if {$py0 >= $bottom && $py1 <= $top} { set inside 1 }
        }
    } elseif {$px0 < $corridor_west || $px1 > $corridor_east} {
        set inside 0
    }
    if {$side ne $wanted} {
        fail "port $name lies on the $side edge, not the $wanted"
        incr misplaced
    } elseif {!$inside} {
        fail "port $name lies on the $side edge outside its channel mouths or the corridor"
        incr misplaced
    }
    if {[$layer getRoutingLevel] > $metal5} {
        fail "port $name is on [$layer getName], above Metal5"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "every port on its edge, at its channel mouths or over the corridor, on Metal5 or below"
}

# Check layers: nothing on TopMetal2, supply pins on TopMetal1
puts "check: layers"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                incr top_metal2
            }
            if {[$term getSigType] in {POWER GROUND} && $layer ne "TopMetal1"} {
                fail "supply pin [$term getName] is on $layer, not TopMetal1"
            }
        }
    }
}
if {$top_metal2} {
    fail "$top_metal2 shapes on TopMetal2"
} else {
    pass "no shape on TopMetal2"
}
set max_level [$block getMaxRoutingLayer]
if {$max_level > $metal5} {
    fail "signal routing allowed up to level $max_level, above Metal5"
} else {
    pass "signal routing limited to Metal[$block getMinRoutingLayer] to Metal$max_level"
}

# Check supply connections
puts "check: supplies"
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            incr open
        }
    }
}
if {$open} {
    fail "$open supply pins off VDD and VSS"
} else {
    pass "every supply pin on VDD or VSS"
}

# Check the rev B hooks
puts "check: rev B hooks"
foreach hook {revb_count_zero revb_depth_equal} {
    set count 0
    foreach net [$block getNets] {
        if {[string match "*$hook*" [$net getName]]} {
            incr count
        }
    }
    if {$count != 8} {
        fail "$count nets named $hook, not 8"
    } else {
        pass "8 nets named $hook"
    }
}

# Check scan chains once they exist
puts "check: scan"
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Find the scan inputs that a net reaches through buffers, and the scan outputs
proc scan_links {net} {
    set links {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]] && [$term getIoType] eq "OUTPUT"} {
                lappend links [list port [$term getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                lappend links [list flop $inst]
            } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
                lappend links [list latch $inst]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $links
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the port behind a scan enable pin, through buffers
proc enable_port {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

if {[llength $scan_flops] == 0} {
    fail "no scan flops: the design is not scan-inserted"
} else {
    set chain_count 12
    set max_chain 600
    set on_chain {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fail "scan_in\[$chain\] does not exist"
            continue
        }
        set net [$port getNet]
        set length 0
        set clocks {}
        set last ""
        set ended ""
        while {1} {
            set links [scan_links $net]
            if {[llength $links] != 1} {
                fail "chain $chain branches or breaks after [expr {$last eq {} ? {its input} : [$last getName]}] ([llength $links] next elements)"
                break
            }
            lassign [lindex $links 0] kind item
            if {$kind eq "port"} {
                set ended $item
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                fail "chain $chain reaches [$item getName] a second time"
                break
            }
            dict set on_chain [$item getName] $chain
            if {$kind eq "flop"} {
                incr length
                dict set clocks [clock_port [$item findITerm CLK]] 1
                if {[enable_port [$item findITerm SCE]] ne "scan_en"} {
                    fail "[$item getName] has its scan enable off scan_en"
                }
                set last $item
            }
            set net [[$item findITerm Q] getNet]
        }
        if {$ended eq ""} continue
        if {$ended ne "scan_out\[$chain\]"} {
            fail "chain $chain ends on $ended"
        }
        set clock_list [dict keys $clocks]
        set expected [expr {$chain == $chain_count - 1 ? "ahb_hclk" : "core_clk"}]
        if {$clock_list ne [list $expected]} {
            fail "chain $chain has flops on clocks {$clock_list}, expected $expected"
        }
        if {$length > $max_chain} {
            fail "chain $chain holds $length flops, more than $max_chain"
        }
        if {$last ne "" && [string match {*first*} [$last getName]] && [string match {*sync*} [$last getName]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
        pass "chain $chain: $length flops on $expected"
    }
    set missing 0
    foreach inst $scan_flops {
        if {![dict exists $on_chain [$inst getName]]} {
            incr missing
        }
    }
    if {$missing} {
        fail "$missing of [llength $scan_flops] scan flops are on no chain"
    } else {
        pass "all [llength $scan_flops] scan flops are on a chain"
    }
    set plain_flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
            incr plain_flops
        }
    }
    if {$plain_flops} {
        fail "$plain_flops flops are not scan flops"
    }
}

if {$failures} {
    puts "check-floorplan: FAIL ($failures)"
    exit 1
}
puts "check-floorplan: PASS"
