# Rev B tie-site reserve

# Hold every path through a greater-than net to the reserve
# Rev B's AO21 takes over greater_4[s] with an OR of it and the gated equality (revb_depth_equal[s]). The
# paths through the greater-than net get 7.5 - 1.2 - 0.05 ns, which keeps the reserve and the margin for
# routing. The equality net drives nothing in rev A, so no repair times it: it gets the AO21's input and
# about 60 um of wire as load, and zsu_tie_budget holds its arrival to the greater-than net's required
# time. These lines are for the flow only, never for sign-off.
set ::zsu_tie_sites {}
foreach net [get_nets -quiet -hierarchical *revb_depth_equal*] {
    set name [get_full_name $net]
    if {![regexp {^(.*)revb_depth_equal\[(\d+)\]$} $name -> scope sample]} {
        error "tie reserve: net $name names no sample"
    }
    set greater [get_nets -quiet "${scope}greater_4\[$sample\]"]
    if {[llength $greater] != 1} {
        error "tie reserve: no greater_4\[$sample\] net beside $name"
    }
    set equal_pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    set greater_pin [get_pins -quiet -of_objects $greater -filter "direction == output"]
    if {[llength $equal_pin] != 1 || [llength $greater_pin] != 1} {
        error "tie reserve: $name or its greater-than net has no single driver"
    }
    lappend ::zsu_tie_sites [list $equal_pin $greater_pin]
}
if {[llength $::zsu_tie_sites] != 8} {
    error "tie reserve: found [llength $::zsu_tie_sites] tie sites, not 8"
}
set_load 0.015 [get_nets -quiet -hierarchical *revb_depth_equal*]
foreach site $::zsu_tie_sites {
    set_max_delay 6.25 -through [lindex $site 1]
}

source [file join [file dirname [info script]] timing_procs.tcl]

# Hold each equality net to the required time of its greater-than net
# The required time moves as the repair speeds up the paths after the site, so the clock tree stage sets
# it before its setup repair and each ECO round sets it again from its own extraction.
proc zsu_tie_budget {} {
    foreach site $::zsu_tie_sites {
        lassign $site equal_pin greater_pin
        catch {unset_path_exceptions -to $equal_pin -setup}
        set required [zsu_required $greater_pin]
        set_max_delay $required -to $equal_pin
        puts [format "tie reserve: %s held to %.3f ns, arrives at %.3f ns" [get_full_name $equal_pin] $required \
            [zsu_latest_arrival $equal_pin]]
    }
}
