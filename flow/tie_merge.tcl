# Tie cell merging

# Share one tie cell among the loads around it
# The floorplan's repair_tie_fanout gives every tie load a cell of its own. After placement each kept tie
# takes the loads within 30 um of it, at most 8 (the kit's default_max_fanout), and the ties left without
# a load are removed. The reach keeps each tie net a short local wire, far inside the antenna ratio and
# the 0.3 pF limit, and keeps long runs, which could couple noise into the asynchronous resets that most
# ties hold, off these nets.
read_db $::env(ZSU_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach 30.0
set max_loads 8

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc grid_key {place} {
    return [join [lmap value $place {expr {int(floor($value / $::reach))}}] ,]
}

# Find the other nets whose load center lies within reach, nearest first
proc neighbours {name} {
    set center [lindex [dict get $::items $name] 2]
    lassign [split [grid_key $center] ,] column row
    set found {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {![dict exists $::grid $key]} continue
            foreach other [dict get $::grid $key] {
                set gap [distance $center [lindex [dict get $::items $other] 2]]
                if {$other ne $name && $gap <= $::reach} {
                    lappend found [list $gap $other]
                }
            }
        }
    }
    return [lmap pair [lsort -real -index 0 [lsort -index 1 $found]] {lindex $pair 1}]
}

proc out_of_reach {tie places} {
    foreach place $places {
        if {[distance $tie $place] > $::reach} {
            return 1
        }
    }
    return 0
}

# Collect the tie nets outside the spare groups
# Rev B and the spare map take a spare input as free while a tie cell drives it, so the spare groups'
# ties and every net that reaches a spare cell stay exactly as they are. Ties that drive a port stay too.
set kinds {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set before {sg13g2_tiehi 0 sg13g2_tielo 0}
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} continue
    dict incr before $master
    if {[string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm [dict get $kinds $master]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers 0
    set spare 0
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            set spare 1
        }
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            incr drivers
        }
    }
    if {$spare || $loads == 0 || $drivers != 1} continue
    dict lappend candidates $master [$net getName]
}

set surplus {}
set summary {}
foreach {master pin} $kinds {
    set names [expr {[dict exists $candidates $master] ? [lsort [dict get $candidates $master]] : {}}]
    puts "tie merge: $master drives [llength $names] nets outside the spare groups"

    # Record each net's tie and load places
    set items {}
    set grid {}
    foreach name $names {
        set places {}
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend places [pin_center $iterm]
            } else {
                set tie [pin_center $iterm]
            }
        }
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        set center [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
        dict set items $name [list $tie $places $center]
        dict lappend grid [grid_key $center] $name
    }

    # Take the nets with the most neighbours as seeds first
    # The names are sorted, and lsort is stable, so equal counts stay in name order.
    set order [lsort -integer -decreasing -index 0 [lmap name $names {list [llength [neighbours $name]] $name}]]

    # Gather the nearest free nets around each seed while their loads fit on one tie
    set assigned {}
    set clusters {}
    foreach entry $order {
        set seed [lindex $entry 1]
        if {[dict exists $assigned $seed]} continue
        set members [list $seed]
        set count [llength [lindex [dict get $items $seed] 1]]
        foreach name [neighbours $seed] {
            if {[dict exists $assigned $name]} continue
            set size [llength [lindex [dict get $items $name] 1]]
            if {$count + $size > $max_loads} continue
            lappend members $name
            incr count $size
        }

        # Keep the tie nearest the loads' center, among those that reach their own and the seed's loads
        set x 0.0
        set y 0.0
        set count 0
        foreach name $members {
            foreach place [lindex [dict get $items $name] 1] {
                set x [expr {$x + [lindex $place 0]}]
                set y [expr {$y + [lindex $place 1]}]
                incr count
            }
        }
        set center [list [expr {$x / $count}] [expr {$y / $count}]]
        set seed_places [lindex [dict get $items $seed] 1]
        set kept ""
        set best ""
        foreach name $members {
            set tie [lindex [dict get $items $name] 0]
            if {[out_of_reach $tie [concat $seed_places [lindex [dict get $items $name] 1]]]} continue
            set gap [distance $tie $center]
            if {$best eq "" || $gap < $best} {
                set best $gap
                set kept $name
            }
        }
        if {$kept eq ""} {
            dict set assigned $seed $seed
            continue
        }

        # Leave out the nets that the kept tie does not reach
        set tie [lindex [dict get $items $kept] 0]
        set cluster {}
        foreach name $members {
            if {$name ne $kept && [out_of_reach $tie [lindex [dict get $items $name] 1]]} continue
            lappend cluster $name
            dict set assigned $name $kept
        }
        lappend clusters $kept $cluster
    }

    # Move the loads onto the kept nets
    set moved 0
    set removed 0
    foreach {kept cluster} $clusters {
        set net [$block findNet $kept]
        foreach name $cluster {
            if {$name eq $kept} continue
            set loads {}
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
            lappend surplus $name
            incr removed
        }
    }

    # Measure the merged nets
    set fanout 0
    set span 0.0
    set farthest 0.0
    set merged 0
    foreach {kept cluster} $clusters {
        if {[llength $cluster] < 2} continue
        incr merged
        set tie ""
        set places {}
        foreach iterm [[$block findNet $kept] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend places [pin_center $iterm]
            } else {
                set tie [pin_center $iterm]
            }
        }
        set fanout [expr {max($fanout, [llength $places])}]
        set xs [lmap place [concat [list $tie] $places] {lindex $place 0}]
        set ys [lmap place [concat [list $tie] $places] {lindex $place 1}]
        set span [expr {max($span, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        foreach place $places {
            set farthest [expr {max($farthest, [distance $tie $place])}]
        }
    }
    if {$fanout > $max_loads} {
        error "tie merge: a $master net drives $fanout loads, over $max_loads"
    }
    puts [format "tie merge: %s keeps %d of %d nets, %d loads moved onto %d nets" $master \
        [expr {[llength $names] - $removed}] [llength $names] $moved $merged]
    puts [format "tie merge: %s merged nets have a largest fanout of %d, a largest span of %.1f um and\
        their farthest load %.1f um from the tie" $master $fanout $span $farthest]
    dict set summary $master $removed
}

# Remove the surplus ties in the order of their net names
# The order of removal decides which freed ids later cells and nets take, and with them the order in
# which the placers walk the design. Sorting handles would order them by memory address.
set area 0.0
foreach name [lsort $surplus] {
    set net [$block findNet $name]
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            error "tie merge: $name still drives [[$iterm getInst] getName]"
        }
        lappend ties [$iterm getInst]
    }
    foreach tie $ties {
        set master [$tie getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# Report the counts
foreach {master pin} $kinds {
    set count [dict get $before $master]
    set removed [dict get $summary $master]
    puts "tie merge: $master cells $count before, [expr {$count - $removed}] after"
}
puts [format "tie merge: removed %d tie cells, %.1f um2" [llength $surplus] $area]

check_placement -verbose
puts "tie merge: placement legal"
write_db $::env(ZSU_ODB)
