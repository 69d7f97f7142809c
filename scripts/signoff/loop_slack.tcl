# Rev B reserve on the same-pixel loop and its hook sites

source [file join [file dirname [info script]] common.tcl]
set check::name loop_slack

set min_slack 1.2
set sites_per_kind 8
set lanes 2

# Zero-stop gate
# The spare group holds no AND gate with an inverted input, so the stop is taken as the group's
# sg13g2_mux2_1 with the borrow on S, decrement_5 on A0 and A1 on the group's tie-low net. Its delay from
# S to X is fixed from the slow Liberty table at 0.6 ns input slew and 40 fF (0.556 ns, the worse of rise
# and fall) times the 5% derate. The check fails where a site exceeds that slew or load.
set stop_master sg13g2_mux2_1
set stop_pin S
set stop_delay [expr {0.556 * 1.05}]
set stop_max_slew 0.6
set stop_max_load 0.040
set wire_cap 0.173e-3

# Load the routed layout at the slow corner with its extracted parasitics
check::read_corner slow
check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
check::read_parasitics [check::env_or ZSU_SPEF build/zsu/final.spef_slow] 1
check::read_constraints func

proc setup_slack {pin} {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        check::fail "[get_full_name $pin] is not timed"
    }
    return $slack
}

source [file join [file dirname [info script]] .. .. flow timing_procs.tcl]

proc edge_required {pin edge} {
    set slack [get_property $pin slack_max_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        check::fail "[get_full_name $pin] is not timed on its $edge edge"
    }
    return [expr {$slack + [get_property $pin arrival_max_$edge]}]
}

proc center {pin} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    return [list [check::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [check::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_cap {pin} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    return [get_property [get_lib_pins */$cell/[get_property $pin lib_pin_name]] capacitance]
}

# Hold each kind of hook to four sites per lane
proc count_sites {kind names} {
    global sites_per_kind lanes
    if {[llength $names] != $sites_per_kind} {
        check::fail "found [llength $names] $kind nets, not $sites_per_kind"
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        for {set sample 0} {$sample < 4} {incr sample} {
            if {[llength [lsearch -all -glob $names "gen_lane\\\[$lane\\\]*$kind\\\[$sample\\\]"]] != 1} {
                check::fail "lane $lane has no single $kind\[$sample\] net"
            }
        }
    }
}

# Find the loop registers and their data inputs
set endpoints {}
foreach cell [get_cells -quiet *u_update*result_count*] {
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
    lappend endpoints [get_pins [get_full_name $cell]/D]
}
if {[llength $endpoints] == 0} {
    check::fail "no register matches *u_update*result_count*"
}

# Find the count-delta registers of A+5
set deltas {}
foreach cell [get_cells -quiet *crement_5*] {
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        lappend deltas [get_full_name $cell]
    }
}

proc delta_register {scope kind sample} {
    global deltas
    return [lmap delta $deltas {
        if {[string first "$scope$kind\[$sample\]" $delta] != 0} continue
        set delta
    }]
}

proc hook_driver {net} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        check::fail "net [get_full_name $net] has [llength $drivers] drivers"
    }
    return $drivers
}

# Find the tie sites and the greater-than nets that rev B's gate takes over
# In rev A the equality net drives nothing, so no path runs through the rev B gate. Rev B's AO21 replaces
# the greater-than net with an OR of it and the gated equality, so the reserve is projected as the
# required time on the greater-than net, from every path through it, minus the later of the two arrivals.
# Both AO21 inputs are positive unate, so each edge is projected on its own and the worse edge counts.
set tie_sites {}
set tie_nets [get_nets -quiet *revb_depth_equal*]
count_sites revb_depth_equal [lmap net $tie_nets {get_full_name $net}]
foreach net $tie_nets {
    set name [get_full_name $net]
    set driver [hook_driver $net]
    if {![regexp {^(.*)revb_depth_equal\[(\d+)\]$} $name -> scope sample]} {
        check::fail "net $name names no sample"
    }
    set greater [get_nets -quiet "${scope}greater_4\[$sample\]"]
    if {[llength $greater] != 1} {
        check::fail "tie site $name has no greater_4\[$sample\] net beside it"
    }
    lappend tie_sites [list $name $driver [hook_driver $greater]]
}

# Find the zero-stop sites and the decrement-select loads that the stop will gate
# The borrow drives nothing in rev A. Rev B puts the stop between decrement_5 and those of its loads that
# lead to the loop registers, so the reserve is projected as the earliest required time at those loads
# minus the borrow's arrival, less the stop's delay. The borrow net is first loaded with the stop's S pin
# and the wire to the nearest spare mux, because its driver slows by up to 0.5 ns under that load.
set spare_muxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $stop_master || ![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend spare_muxes [list [$inst getName] [check::um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [check::um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {[llength $spare_muxes] == 0} {
    check::fail "no spare $stop_master"
}
set stop_pin_cap [get_property [get_lib_pins */$stop_master/$stop_pin] capacitance]

set zero_sites {}
set zero_nets [get_nets -quiet *revb_count_zero*]
count_sites revb_count_zero [lmap net $zero_nets {get_full_name $net}]
foreach net $zero_nets {
    set name [get_full_name $net]
    set driver [hook_driver $net]
    if {![regexp {^(.*)u_update\.revb_count_zero\[(\d+)\]$} $name -> scope sample]} {
        check::fail "net $name names no lane and sample"
    }
    set register [delta_register $scope decrement_5 $sample]
    if {[llength $register] != 1} {
        check::fail "zero-stop site $name has [llength $register] decrement_5 registers, not 1"
    }
    set select [get_nets -of_objects [get_pins [lindex $register 0]/Q]]

    # Keep the loads that reach a loop register, with their required time on those paths
    set loads {}
    foreach pin [get_pins -quiet -of_objects $select -filter "direction == input"] {
        set paths [find_timing_paths -through $pin -to $endpoints -path_delay max]
        if {[llength $paths] == 0} continue
        set path [lindex $paths 0]
        foreach point [get_property $path points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
                lappend loads [list [expr {[get_property $path slack] + [get_property $point arrival]}] $pin]
                break
            }
        }
    }
    if {[llength $loads] == 0} {
        check::fail "zero-stop site $name: no load of [get_full_name $select] reaches a loop register"
    }
    set loads [lsort -real -index 0 $loads]

    # Load the borrow with the nearest spare mux
    set site [center $driver]
    set nearest [lindex [lsort -real -index 0 [lmap mux $spare_muxes {
        list [distance $site [lrange $mux 1 2]] {*}$mux}]] 0]
    lassign $nearest reach mux_name mux_x mux_y
    set_load [expr {$stop_pin_cap + $wire_cap * $reach}] $net

    # Add up the stop's own load: the select loads and the wire back to the farthest one
    set stop_load 0.0
    set back 0.0
    foreach load $loads {
        set pin [lindex $load 1]
        set stop_load [expr {$stop_load + [pin_cap $pin]}]
        set back [expr {max($back, [distance [list $mux_x $mux_y] [center $pin]])}]
    }
    set stop_load [expr {$stop_load + $wire_cap * $back}]
    lappend zero_sites [list $name $driver $loads $mux_name $reach $stop_load]
}
check::say "[llength $endpoints] loop registers (*u_update*result_count*), [llength $tie_sites] tie sites\
    (*revb_depth_equal*), [llength $zero_sites] zero-stop sites (*revb_count_zero*)"

# Measure setup slack into each loop register and project it at each hook site
set results {}
foreach pin $endpoints {
    lappend results [list [setup_slack $pin] "loop register [get_full_name $pin]" $pin]
}
foreach site $tie_sites {
    lassign $site net driver greater
    set slack 1e30
    foreach edge {rise fall} {
        set required [edge_required $greater $edge]
        set equal [get_property $driver arrival_max_$edge]
        set later [get_property $greater arrival_max_$edge]
        set reserve [expr {$required - max($equal, $later)}]
        check::say [format "tie site %s %s: required %.3f at %s, arrival %.3f (equality) and %.3f\
            (greater-than), reserve %.3f ns" $net $edge $required [get_full_name $greater] $equal $later $reserve]
        set slack [expr {min($slack, $reserve)}]
    }
    lappend results [list $slack "tie site $net (projected)" $greater]
}
set assumption_misses 0
foreach site $zero_sites {
    lassign $site net driver loads mux reach stop_load
    lassign [lindex $loads 0] required pin
    set borrow [zsu_latest_arrival $driver]
    set slew [get_property $driver slew_max]
    set slack [expr {$required - $borrow - $stop_delay}]
    check::say [format "zero stop %s: required %.3f at %s, borrow %.3f (slew %.3f, %.0f um to %s), stop %.3f\
        (%.1f fF), reserve %.3f ns" $net $required [get_full_name $pin] $borrow $slew $reach $mux \
        $stop_delay [expr {$stop_load * 1e3}] $slack]
    if {$slew > $stop_max_slew || $stop_load > $stop_max_load} {
        check::say [format "the stop's delay does not hold at %s: slew %.3f ns (at most %.1f), load %.1f fF\
            (at most %.0f)" $net $slew $stop_max_slew [expr {$stop_load * 1e3}] [expr {$stop_max_load * 1e3}]]
        incr assumption_misses
    }
    lappend results [list $slack "zero stop $net (projected)" [get_full_name $pin]]
}
set results [lsort -real -index 0 $results]
set short 0
foreach result $results {
    lassign $result slack what
    if {$slack < $min_slack} {
        incr short
        if {$short <= 10} {
            check::say [format "slack %.3f ns under %.1f ns: %s" $slack $min_slack $what]
        }
    }
}
foreach result [lrange $results 0 2] {
    check::say [format "worst: %.3f ns %s" {*}[lrange $result 0 1]]
}
lassign [lindex $results 0] worst worst_what worst_pin

# Write the worst path for the record
# A zero-stop site's worst pin is a load of decrement_5, so its path runs on to the loop registers. A tie
# site's is the greater-than driver.
set report [check::env_or ZSU_REPORT ""]
if {$report ne ""} {
    file mkdir [file dirname $report]
    if {[string match "zero stop *" $worst_what]} {
        report_checks -path_delay max -through $worst_pin -to $endpoints -digits 3 > $report
    } elseif {[string match "tie site *" $worst_what]} {
        report_checks -path_delay max -through $worst_pin -digits 3 > $report
    } else {
        report_checks -path_delay max -to $worst_pin -digits 3 > $report
    }
    check::say "worst path in $report"
}

proc worst_of {pattern} {
    global results
    return [lindex [lsearch -inline -glob -index 1 $results $pattern] 0]
}
set figure [format "loop registers %.3f ns, tie sites %.3f ns projected, zero stops %.3f ns projected,\
    %d of %d under %.1f ns" [worst_of "loop register *"] [worst_of "tie site *"] [worst_of "zero stop *"] \
    $short [llength $results] $min_slack]
if {$assumption_misses} {
    check::fail "$figure; the stop's delay assumption fails at $assumption_misses sites"
}
if {$short} {
    check::fail $figure
}
check::say "PASS ($figure)"
