# Evaluator fan-out trees

# Estimate the wires again first
# The spare groups and the scan chains were added after the last estimate, and the resizer stops with
# EST-0104 on the stale state.
estimate_parasitics -placement

# Build a buffer tree on each wide evaluator input
# Each bit of a stored plane's slopes feeds two Booth terms in each of the four sample evaluators, 15 to 18
# loads spread over 400 to 900 um of the channel, and each decoded offset digit selects one term in 20 to
# 27 bit positions of its evaluator. Left to repair_design, such a net became a serial chain of fanout
# buffers at one spot (2.1 to 2.5 ns at placement, and 3.7 ns after the repairs of one rebuild). Here the
# loads of every capture and digit net over the kit's fanout limit are split into clusters of about six
# by place, and each cluster gets a buffer at its centre, so that the flop drives one short trunk to a few
# buffers and each buffer drives only nearby loads. The flop is sized up to drive the trunk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_size 6
set fanout_limit 8
set trees 0
set buffers 0

# List the nets, with those behind an inverter on them
# Synthesis inverts some selects once for a whole evaluator, so the inverter's net is as wide as the flop's.
set nets {}
set flops [get_cells -quiet -hierarchical {*capture_depth* *_digit_q*}]
foreach flop [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $flops] {
    set q [get_pins -quiet -of_objects $flop -filter "direction == output"]
    if {[llength $q] != 1 || [get_nets -quiet -of_objects $q] eq ""} continue
    set net [get_nets -of_objects $q]
    lappend nets [list $net $flop]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match sg13g2_inv_* [get_property [get_lib_cells -of_objects $cell] name]]} {
            set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
            if {[get_nets -quiet -of_objects $output] ne ""} {
                lappend nets [list [get_nets -of_objects $output] {}]
            }
        }
    }
}

foreach item $nets {
    lassign $item net flop

    # Collect the loads with their places
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $pin $x $y]
    }
    if {[llength $loads] <= $fanout_limit} continue

    # Cluster the loads by place
    # The clusters start as runs of equal size along the channel, then a few rounds of k-means settle them.
    set count [expr {([llength $loads] + $cluster_size - 1) / $cluster_size}]
    set loads [lsort -integer -index 1 $loads]
    set member {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
        lappend member [expr {$index * $count / [llength $loads]}]
    }
    for {set pass 0} {$pass < 8} {incr pass} {
        set centres {}
        for {set cluster 0} {$cluster < $count} {incr cluster} {
            set xs {}
            set ys {}
            foreach load $loads group $member {
                if {$group == $cluster} {
                    lappend xs [lindex $load 1]
                    lappend ys [lindex $load 2]
                }
            }
            if {[llength $xs] == 0} {
                lappend centres {}
                continue
            }
            lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
        set next {}
        foreach load $loads {
            lassign $load name x y
            set best 0
            set best_distance 1e30
            for {set cluster 0} {$cluster < $count} {incr cluster} {
                set centre [lindex $centres $cluster]
                if {$centre eq ""} continue
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$distance < $best_distance} {
                    set best $cluster
                    set best_distance $distance
                }
            }
            lappend next $best
        }
        if {$next eq $member} break
        set member $next
    }

    # Halve any cluster over the fanout limit along its longer side
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        set members {}
        foreach load $loads group $member {
            if {$group == $cluster} {
                lappend members $load
            }
        }
        if {[llength $members] <= $fanout_limit} continue
        set xs [lmap load $members {lindex $load 1}]
        set ys [lmap load $members {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set moved [lrange [lsort -integer -index $axis $members] [expr {[llength $members] / 2}] end]
        set next {}
        foreach load $loads group $member {
            lappend next [expr {[lsearch -exact $moved $load] >= 0 ? $count : $group}]
        }
        set member $next
        incr count
        incr cluster -1
    }

    # Put a buffer at the centre of each cluster
    for {set cluster 0} {$cluster < $count} {incr cluster} {
        set pins {}
        set xs {}
        set ys {}
        foreach load $loads group $member {
            if {$group == $cluster} {
                lappend pins [lindex $load 0]
                lappend xs [lindex $load 1]
                lappend ys [lindex $load 2]
            }
        }
        if {[llength $pins] == 0} continue
        set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location [list $x $y] \
            -buffer_name evaluator_fanout -net_name evaluator_fanout_net
        incr buffers
    }
    set inst [expr {$flop eq "" ? "" : [sta::sta_to_db_inst $flop]}]
    if {$inst ne "" && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
    }
    incr trees
}
puts "evaluator fanout: $trees capture, digit and inverted nets split into $buffers clusters"
if {$trees == 0} {
    error "evaluator fanout: no capture or digit net over $fanout_limit loads found"
}
