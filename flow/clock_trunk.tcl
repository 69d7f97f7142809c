# Core clock trunk

set block [ord::get_db_block]
set ::trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::stage_length 400.0
set ::gate_loads 100
set ::gate_span 300.0

proc zsu_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc zsu_is_clock_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Find the channels between the macro rows of the west bank
# Rows that stand back to back leave a gap of about 10 um and rows that face each other a channel of about
# 200 um. Each band runs from the middle of one back-to-back gap to the next, so that every point of the
# core belongs to the channel beside it. Channels are numbered from the north, as in the floorplan.
set core [$block getCoreArea]
set rows {}
set west_edge [$core xMin]
set east_edge [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]} {
        lappend rows [list [zsu_um [$box yMin]] [zsu_um [$box yMax]]]
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set ::corridor_x [expr {([zsu_um $west_edge] + [zsu_um $east_edge]) / 2.0}]
set rows [lsort -real -decreasing -index 0 $rows]
set centers {}
set ::bounds {}
for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
    set upper_bottom [lindex $rows $i 0]
    set lower_top [lindex $rows [expr {$i + 1}] 1]
    if {$upper_bottom - $lower_top > 50.0} {
        lappend centers [expr {($upper_bottom + $lower_top) / 2.0}]
    } else {
        lappend ::bounds [expr {($upper_bottom + $lower_top) / 2.0}]
    }
}
if {[llength $centers] != 3 || [llength $::bounds] != 2} {
    error "clock trunk: found [llength $centers] channels and [llength $::bounds] row pairs, not 3 and 2"
}
puts [format "zsu: corridor center x %.1f um, channels at y %s um" $::corridor_x \
    [join [lmap center $centers {format %.1f $center}] ", "]]

proc zsu_region {x y} {
    set channel 1
    foreach bound $::bounds {
        if {[zsu_um $y] < $bound} {
            incr channel
        }
    }
    set side [expr {[zsu_um $x] < $::corridor_x ? "west" : "east"}]
    return channel${channel}_$side
}

# Group a gate's loads by region, keep the group nearest the gate, and drive each other group from a clone
# A clone takes the gate's enable and test enable, so it opens exactly when the gate does. Each gate goes
# to the middle of its group, where the tree builder can serve its loads from a short net. A region with
# more than gate_loads loads, or wider than gate_span, is cut into strips by x, because a deep tree below a
# gate arrives late and the tree builder hangs some flops of a wide one far from their leaf buffer.
proc zsu_split_gate {gate} {
    set block [ord::get_db_block]
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set regions {}
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend regions [zsu_region $x $y] [list $iterm $x $y]
    }
    dict for {region loads} $regions {
        set xs [lmap load $loads {lindex $load 1}]
        set span [zsu_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
        set parts [expr {max(int(ceil([llength $loads] / double($::gate_loads))), \
            int(ceil($span / $::gate_span)))}]
        if {$parts == 1} {
            dict set groups $region $loads
            continue
        }
        set loads [lsort -integer -index 1 $loads]
        set size [expr {int(ceil([llength $loads] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            dict set groups ${region}_[expr {$part + 1}] [lrange $loads [expr {$part * $size}] \
                [expr {($part + 1) * $size - 1}]]
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    set keep ""
    set nearest 1e18
    set middles {}
    dict for {region loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set middle_x [expr {int($sum_x / [llength $loads])}]
        set middle_y [expr {int($sum_y / [llength $loads])}]
        dict set middles $region [list $middle_x $middle_y]
        set distance [expr {abs($middle_x - $gate_x) + abs($middle_y - $gate_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set keep $region
        }
    }
    set placed {}
    dict for {region loads} $groups {
        if {$region eq $keep} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
            foreach pin {GATE SCE} {
                set term [$gate findITerm $pin]
                if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                    [$cell findITerm $pin] connect [$term getNet]
                }
            }
            set branch [odb::dbNet_create $block "[$net getName]_$region"]
            $branch setSigType CLOCK
            [$cell findITerm GCLK] connect $branch
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
        }
        $cell setLocation {*}[dict get $middles $region]
        $cell setPlacementStatus PLACED
        lappend placed $cell
    }
    return $placed
}

# Sort the core clock's sinks by region, splitting the clock gates
set root_net [[$block findBTerm core_clk] getNet]
set sinks {}
set gate_count 0
set clone_count 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[zsu_is_clock_gate $inst]} {
        set cells [zsu_split_gate $inst]
        incr gate_count
        incr clone_count [expr {[llength $cells] - 1}]
        foreach cell $cells {
            set clock_pin [$cell findITerm CLK]
            lassign [$cell getLocation] x y
            dict lappend sinks [zsu_region $x $y] [list $clock_pin $x $y]
        }
    } else {
        lassign [$iterm getAvgXY] found x y
        dict lappend sinks [zsu_region $x $y] [list $iterm $x $y]
    }
}
puts "zsu: $gate_count clock gates, $clone_count clones added"

# Place one trunk buffer
proc zsu_trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block $::trunk_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    return $output
}

proc zsu_stages {from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    return [expr {max(1, int(ceil($length / $::stage_length)))}]
}

# Run a chain of stages buffers from one point to another, the last one at the end point
# The first steps lie evenly along the line, and the stages that the distance does not need wait at its end,
# so that every tap sits behind the same number of buffers.
proc zsu_trunk_chain {name from_x from_y to_x to_y stages input} {
    set steps [zsu_stages $from_x $from_y $to_x $to_y]
    if {$steps > $stages} {
        error "clock trunk: $name needs $steps stages of at most $::stage_length um, not $stages"
    }
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {min(1.0, double($stage) / $steps)}]
        set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
        set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
        set net [zsu_trunk_buffer ${name}_$stage $x $y $net]
    }
    return $net
}

# Find each tap at the middle of its region's sinks
set taps {}
foreach region [lsort [dict keys $sinks]] {
    set min_x 1e18
    set max_x -1e18
    set min_y 1e18
    set max_y -1e18
    foreach sink [dict get $sinks $region] {
        lassign $sink iterm x y
        set min_x [expr {min($min_x, $x)}]
        set max_x [expr {max($max_x, $x)}]
        set min_y [expr {min($min_y, $y)}]
        set max_y [expr {max($max_y, $y)}]
    }
    dict set taps $region [list [zsu_um [expr {($min_x + $max_x) / 2}]] [zsu_um [expr {($min_y + $max_y) / 2}]]]
}
if {[dict size $taps] != 6} {
    error "clock trunk: sinks in [dict size $taps] regions, not 6"
}

# Count the stages of the longest spine, riser and branch
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set root_x [zsu_um $pin_x]
set root_y [expr {[zsu_um [$core yMin]] + 5.0}]
set middle_y [lindex $centers 1]
set spine_stages [zsu_stages $root_x $root_y $::corridor_x $middle_y]
set riser_stages 0
foreach center $centers {
    set riser_stages [expr {max($riser_stages, [zsu_stages $::corridor_x $middle_y $::corridor_x $center])}]
}
set branch_stages 0
dict for {region point} $taps {
    regexp {channel(\d)} $region -> channel
    set center [lindex $centers [expr {$channel - 1}]]
    set branch_stages [expr {max($branch_stages, [zsu_stages $::corridor_x $center {*}$point])}]
}

# Build the spine from the clock pin up the corridor to the middle channel
# The root buffer stands just inside the core above the clock pin.
set spine [zsu_trunk_buffer clktrunk_root $root_x $root_y $root_net]
set spine [zsu_trunk_chain clktrunk_spine $root_x $root_y $::corridor_x $middle_y $spine_stages $spine]

# Rise to each channel and branch west and east to its taps
# The middle channel's riser has no length, so its stages wait at the spine's end and match the delay of
# the risers to the outer channels.
set tap_nets {}
for {set channel 1} {$channel <= 3} {incr channel} {
    set center [lindex $centers [expr {$channel - 1}]]
    set riser [zsu_trunk_chain clktrunk_channel$channel $::corridor_x $middle_y $::corridor_x $center \
        $riser_stages $spine]
    foreach side {west east} {
        set region channel${channel}_$side
        set net [zsu_trunk_chain clktap_$region $::corridor_x $center {*}[dict get $taps $region] \
            $branch_stages $riser]
        foreach sink [dict get $sinks $region] {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend tap_nets [$net getName]
        puts [format "zsu: %s tap at %.0f %.0f um, %d sinks" $region {*}[dict get $taps $region] \
            [llength [dict get $sinks $region]]]
    }
}
puts "zsu: $spine_stages spine, $riser_stages riser and $branch_stages branch stages to every tap"

# Hand the tree builder the tap nets and every gated net below them, and the AHB clock
# The tree builder buffers only the nets that it is given, so the trunk stays as it is. A gated net gets a
# tree only when it is listed.
set tree_nets $tap_nets
lappend tree_nets [[[$block findBTerm ahb_hclk] getNet] getName]
set pending $tree_nets
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        foreach iterm [[$block findNet $name] getITerms] {
            if {![$iterm isInputSignal] || ![zsu_is_clock_gate [$iterm getInst]]} continue
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            lappend tree_nets [$gated getName]
            lappend next [$gated getName]
        }
    }
    set pending $next
}
# Build the tree below the taps from buf_4 leaves and buf_8 branches
# Without a list the tree builder chose buf_16 for nearly every buffer, each driving one to eight sinks, which
# took a third of the block's power. The finish hook sizes each buffer for its own net afterwards. Dummy
# loads are left out, because the finish hook balances the groups with delay buffers.
set tree_buffers [list -buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_8 \
    -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_max_diameter 100 -dont_use_dummy_load]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $tree_buffers [list -clk_nets [join $tree_nets " "]]]
puts "zsu: [llength $tree_nets] nets for the tree builder"
