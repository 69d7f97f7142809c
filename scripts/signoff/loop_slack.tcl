# Rev B reserve on the same-pixel loop and the tie sites

source [file join [file dirname [info script]] common.tcl]
set check::name loop_slack

set min_slack 1.2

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

# Find the loop registers and their data inputs
set endpoints {}
foreach cell [get_cells -quiet *u_update*result_count*] {
    if {![regexp {^sg13g2_s?df} [get_property $cell ref_name]]} continue
    lappend endpoints [get_pins [get_full_name $cell]/D]
}
if {[llength $endpoints] == 0} {
    check::fail "no register matches *u_update*result_count*"
}

# Find the tie sites and the count-delta registers that they will feed
# In rev A the tie-site nets load nothing, because tie_fail is tied low, so no path runs through them.
# Their reserve is projected instead: the earliest required time at the A+5 count-delta registers of
# the same lane and sample (increment_5, decrement_5) minus the arrival at the tie-site net.
set deltas {}
foreach cell [get_cells -quiet *crement_5*] {
    if {[regexp {^sg13g2_s?df} [get_property $cell ref_name]]} {
        lappend deltas [get_full_name $cell]
    }
}
set sites {}
foreach net [get_nets -quiet *revb_depth_equal*] {
    set name [get_full_name $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        check::fail "net $name has [llength $drivers] drivers"
    }
    if {![regexp {^(.*)revb_depth_equal\[(\d+)\]$} $name -> scope sample]} {
        check::fail "net $name names no sample"
    }
    set targets {}
    foreach delta $deltas {
        foreach kind {increment_5 decrement_5} {
            if {[string first "$scope$kind\[$sample\]" $delta] == 0} {
                lappend targets [get_pins $delta/D]
            }
        }
    }
    if {[llength $targets] != 2} {
        check::fail "tie site $name has [llength $targets] count-delta registers, not 2"
    }
    lappend sites [list $name [lindex $drivers 0] $targets]
}
if {[llength $sites] == 0} {
    check::fail "no net matches *revb_depth_equal*"
}
check::say "[llength $endpoints] loop registers (*u_update*result_count*), [llength $sites] tie-site nets (*revb_depth_equal*)"

proc arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc required {pin} {
    set required 1e30
    foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set required [expr {min($required, $slack + [get_property $pin arrival_max_$edge])}]
        }
    }
    if {$required > 1e6} {
        check::fail "[get_full_name $pin] is not timed"
    }
    return $required
}

# Measure setup slack into each loop register and through each tie site
set results {}
foreach pin $endpoints {
    lappend results [list [setup_slack $pin] "loop register [get_full_name $pin]" $pin]
}
foreach site $sites {
    lassign $site net driver targets
    set target [lindex [lsort -real -index 0 [lmap pin $targets {list [required $pin] $pin}]] 0]
    lassign $target required pin
    lappend results [list [expr {$required - [arrival $driver]}] "tie site $net (projected)" $pin]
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
set report [check::env_or ZSU_REPORT ""]
if {$report ne ""} {
    file mkdir [file dirname $report]
    report_checks -path_delay max -to $worst_pin -digits 3 > $report
    check::say "worst path in $report"
}

set loop_worst [lindex [lsearch -inline -glob -index 1 $results "loop register *"] 0]
set site_worst [lindex [lsearch -inline -glob -index 1 $results "tie site *"] 0]
set figure [format "loop registers %.3f ns, tie sites %.3f ns projected, %d of %d under %.1f ns" \
    $loop_worst $site_worst $short [llength $results] $min_slack]
if {$short} {
    check::fail $figure
}
check::say "PASS ($figure)"
