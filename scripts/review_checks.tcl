# Design review figures on the routed database

source [file join [file dirname [info script]] signoff common.tcl]
set check::name review_checks

set reach 100.0

# Hold the SRAM inputs to 0.05 ns at every corner and mode
# Rev B cannot add a cell, so the hold that rev A leaves at these pins is all that rev B has. The self-test
# may raise the bound, never lower it.
set min_hold [expr {max(0.05, [check::env_or ZSU_MIN_HOLD 0.05])}]

# Run one session per corner and mode for the SRAM hold, and one for the tie bit's spares
# Rev B has used those spares, so its layout is checked with ZSU_REVIEW_PARTS=sram_hold.
set part [check::env_or ZSU_REVIEW ""]
if {$part eq ""} {
    set parts [check::env_or ZSU_REVIEW_PARTS "sram_hold tie_spares"]
    set sessions {}
    if {"sram_hold" in $parts} {
        foreach mode {func shift} {
            foreach corner {slow typ fast} {
                lappend sessions [list ZSU_REVIEW sram_hold ZSU_MODE $mode ZSU_CORNER $corner]
            }
        }
    }
    if {"tie_spares" in $parts} {
        lappend sessions [list ZSU_REVIEW tie_spares]
    }
    if {![llength $sessions]} {
        check::fail "no known part in '$parts'"
    }
    check::each_session [info script] $sessions
}

set failures {}
proc miss {message} {
    global failures
    check::say "miss: $message"
    lappend failures $message
}

proc finish {figure} {
    global failures
    if {[llength $failures]} {
        check::fail "$figure; [llength $failures] misses"
    }
    check::say "PASS ($figure)"
    exit 0
}

# SRAM input hold
# Every input pin of every macro is either timed for hold or tied to a constant. A pin that is neither
# counts as a missing figure.
if {$part eq "sram_hold"} {
    set corner [check::env_or ZSU_CORNER slow]
    set mode [check::env_or ZSU_MODE func]
    check::read_corner $corner
    check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
    check::read_parasitics [check::env_or ZSU_SPEF_STEM build/zsu/final.spef_]$corner 1
    check::read_constraints $mode

    set macros [get_cells -quiet *u_macro]
    set macros [lsort -dictionary [lmap macro $macros {
        if {![string match RM_IHPSG13_* [get_property $macro ref_name]]} continue
        get_full_name $macro
    }]]
    if {[llength $macros] != 12} {
        check::fail "found [llength $macros] SRAM macros, not 12"
    }

    set worst 1e30
    set timed 0
    set tied 0
    foreach macro $macros {
        set groups [dict create]
        foreach pin [get_pins -quiet $macro/* -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            if {[string match *_CLK $port]} continue
            regsub {\[\d+\]$} $port "" group
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                incr timed
                if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
                    dict set groups $group [list $slack $port]
                }
                continue
            }

            # Accept an untimed pin only on a tie cell
            set net [get_nets -quiet -of_objects $pin]
            set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
            if {[llength $driver] == 1 && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
                incr tied
                if {![dict exists $groups $group]} {
                    dict set groups $group tied
                }
                continue
            }
            miss "$macro/$port has no hold figure and no tie cell"
        }
        set short [string map {gen_lane L .u_lane.gen_bank\[0\]. " " .u_macro "" gen_depth depth .u_depth "" u_ ""} $macro]
        dict for {group value} $groups {
            if {$value eq "tied"} {
                check::say [format "%-24s %-12s tied" $short $group]
                continue
            }
            lassign $value slack port
            set worst [expr {min($worst, $slack)}]
            check::say [format "%-24s %-12s %7.3f ns at %s" $short $group $slack $port]
            if {$slack < $min_hold} {
                miss [format "hold %.3f ns at %s/%s" $slack $macro $port]
            }
        }
    }
    if {$timed == 0} {
        check::fail "no macro input pin is timed for hold"
    }
    finish [format "SRAM input hold %s %s: worst %.3f ns over %d timed pins, %d tied" \
        $mode $corner $worst $timed $tied]
}

# Spares for the rev B tie bit
# Rev B takes the tie bit into a spare flop and MUX2 beside CTRL in the register file, copies it at LOAD
# start into a second spare flop and MUX2 beside the control, buffers it once per lane into channel 3,
# and gates each depth-equal site with its own AO21. A spare counts as free while its output drives
# nothing (a flop while its D input is tied).
if {$part ne "tie_spares"} {
    check::fail "unknown part '$part'"
}
check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [check::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [check::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc point {xy} {
    return [format "(%.1f, %.1f)" {*}$xy]
}

proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 1
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc free {inst} {
    if {[[$inst getMaster] isSequential]} {
        return [tied [$inst findITerm D]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 0
        }
    }
    return 1
}

# Gather the free spares by group and role
set groups [dict create]
set ao21s {}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^spare_([^_]+)_([a-z0-9]+)$} $name -> group role]} continue
    dict lappend groups $group [list $role $inst]
    if {[string match ao21 $role] && [free $inst]} {
        lappend ao21s [list $name [center $inst]]
    }
}
if {[dict size $groups] == 0} {
    check::fail "no spare group"
}
set centers [dict create]
set stock [dict create]
dict for {group cells} $groups {
    set sum_x 0.0
    set sum_y 0.0
    dict set stock $group {flop 0 mux2 0 ao21 0 and2 0}
    foreach cell $cells {
        lassign $cell role inst
        lassign [center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        regsub {^(flop|inv|low)\d+$} $role {\1} kind
        if {[dict exists [dict get $stock $group] $kind] && [free $inst]} {
            dict set stock $group $kind [expr {[dict get $stock $group $kind] + 1}]
        }
    }
    dict set centers $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
check::say "[dict size $groups] spare groups, [llength $ao21s] free AO21"

# Nearest group to a point that holds the cells asked for
proc nearest_group {xy needs} {
    global centers stock
    set best {}
    dict for {group center} $centers {
        set ok 1
        foreach kind $needs {
            if {[dict get $stock $group $kind] < 1} {
                set ok 0
            }
        }
        if {!$ok} continue
        set gap [distance $xy $center]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $group $gap]
        }
    }
    return $best
}

proc stock_text {group} {
    global stock
    set items {}
    dict for {kind count} [dict get $stock $group] {
        lappend items "$count $kind"
    }
    return [join $items ", "]
}

proc find_inst {pattern} {
    global block
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    check::fail "no cell matches $pattern"
}

# Place the two tie-bit flops beside the registers they copy
set flops {}
foreach {role register pattern} {
    "CTRL bit 1" u_regfile.enable "u_regfile.enable\$*"
    "LOAD-start copy" u_control.phase "u_control.phase\\\[0\\\]\$*"
} {
    set anchor [center [find_inst $pattern]]
    set found [nearest_group $anchor {flop mux2}]
    if {$found eq ""} {
        miss "no group with a free flop and MUX2 for the $role"
        continue
    }
    lassign $found group gap
    check::say [format "%s: group %s at %s, %.1f um from %s at %s (%s)" $role $group \
        [point [dict get $centers $group]] $gap $register [point $anchor] [stock_text $group]]
    if {$gap > $reach} {
        miss [format "the %s's group %s lies %.1f um from its register" $role $group $gap]
    }
    dict set flops $role $group
}

# Find each lane's depth-equal sites
set sites [dict create]
foreach net [$block getNets] {
    set name [string map {\\ ""} [$net getName]]
    if {![regexp {^gen_lane\[(\d+)\]\.u_lane\.revb_depth_equal\[(\d+)\]$} $name -> lane sample]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1} {
        miss "$name has [llength $drivers] drivers"
        continue
    }
    dict lappend sites $lane [list $sample [center [lindex $drivers 0]]]
}
if {[dict size $sites] != 2 || [llength [dict get $sites 0]] != 4 || [llength [dict get $sites 1]] != 4} {
    check::fail "found [join [lmap {lane list} $sites {llength $list}] {, }] depth-equal sites by lane, not 4 and 4"
}

# Pick each lane's buffer group and an AO21 for each site
set taken {}
set worst_site 0.0
set worst_lane 0.0
dict for {lane list} $sites {
    set sum_x 0.0
    set sum_y 0.0
    foreach site $list {
        set sum_x [expr {$sum_x + [lindex $site 1 0]}]
        set sum_y [expr {$sum_y + [lindex $site 1 1]}]
    }
    set middle [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
    lassign [nearest_group $middle {}] group gap
    set far 0.0
    foreach site $list {
        set far [expr {max($far, [distance [dict get $centers $group] [lindex $site 1]])}]
    }
    set worst_lane [expr {max($worst_lane, $gap)}]
    check::say [format "lane %d: sites around %s, nearest group %s at %s, %.1f um from their middle and\
        %.1f um from the farthest site (%s)" $lane [point $middle] $group [point [dict get $centers $group]] \
        $gap $far [stock_text $group]]
    foreach kind {flop mux2 ao21} {
        if {[dict get $stock $group $kind] < 1} {
            miss "lane $lane's group $group has no free $kind"
        }
    }
    if {$gap > $reach} {
        miss [format "lane %d's group %s lies %.1f um from the middle of its sites" $lane $group $gap]
    }

    # Run the bit from the LOAD-start copy to this lane's group
    if {[dict exists $flops "LOAD-start copy"]} {
        set source [dict get $centers [dict get $flops "LOAD-start copy"]]
        check::say [format "lane %d: %.0f um of wire from the LOAD-start copy to group %s, and %.0f um on to\
            the farthest site" $lane [manhattan $source [dict get $centers $group]] $group $far]
    }

    # Give each site its own AO21, keeping the farthest one as near as possible
    # The five nearest free AO21 of each site are tried in every combination.
    set list [lsort -index 0 $list]
    set options {}
    foreach site $list {
        set xy [lindex $site 1]
        set near [lsort -real -index 1 [lmap ao21 $ao21s {
            if {[lsearch -exact $taken [lindex $ao21 0]] >= 0} continue
            list [lindex $ao21 0] [distance $xy [lindex $ao21 1]]
        }]]
        lappend options [lrange $near 0 4]
    }
    set best {}
    set best_far 1e30
    foreach a [lindex $options 0] {
        foreach b [lindex $options 1] {
            foreach c [lindex $options 2] {
                foreach d [lindex $options 3] {
                    set names [lsort -unique [lmap pick [list $a $b $c $d] {lindex $pick 0}]]
                    if {[llength $names] < 4} continue
                    set longest [tcl::mathfunc::max {*}[lmap pick [list $a $b $c $d] {lindex $pick 1}]]
                    if {$longest < $best_far} {
                        set best [list $a $b $c $d]
                        set best_far $longest
                    }
                }
            }
        }
    }
    if {$best eq ""} {
        miss "lane $lane has no four free AO21 near its sites"
        continue
    }
    foreach site $list pick $best {
        lassign $site sample xy
        lassign $pick name gap
        lappend taken $name
        set worst_site [expr {max($worst_site, $gap)}]
        check::say [format "lane %d sample %d: site at %s, AO21 %s at %.1f um" $lane $sample [point $xy] $name $gap]
        if {$gap > $reach} {
            miss [format "lane %d sample %d: its AO21 lies %.1f um away" $lane $sample $gap]
        }
    }
}
finish [format "tie bit: AO21 within %.1f um of every site, lane groups within %.1f um of their sites' middle" \
    $worst_site $worst_lane]
