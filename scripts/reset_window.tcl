# Scan-shift release window of core_rst_n on the routed database
# In scan shift both reset synchronizers are bypassed, so core_rst_n clears and releases the core flops
# directly. For a release at time t before a core_clk edge, both at the pins, a flop leaves reset at that
# edge when t is at least its lead (reset delay + recovery time + setup uncertainty - clock delay), and at
# the next edge when the release comes after the edge by at least its lag (clock delay + hold uncertainty
# - removal time - reset delay). This prints the largest lead and lag over the flops that the bypassed
# reset reaches, at each corner, for the interface's "Resets" section. The bypassed synchronizer's own two
# flops are left out: in scan shift nothing reads them.

source [file join [file dirname [info script]] signoff common.tcl]
set check::name reset_window

set corner [check::env_or ZSU_CORNER ""]
if {$corner eq ""} {
    set status 0
    foreach corner {slow typ fast} {
        set ::env(ZSU_CORNER) $corner
        set threads [check::env_or ZSU_THREADS 1]
        if {[catch {exec openroad -no_init -no_splash -exit -threads $threads [info script] >@stdout 2>@stderr}]} {
            set status 1
        }
    }
    unset ::env(ZSU_CORNER)
    if {$status} {
        check::fail "a corner gave no figure"
    }
    exit 0
}

check::read_corner $corner
check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
check::read_parasitics [check::env_or ZSU_SPEF_STEM build/zsu/final.spef_]$corner 1
check::read_constraints shift

# Time the release from the core_clk edge at the pins
set reset [get_ports core_rst_n]
unset_path_exceptions -from $reset -setup
unset_path_exceptions -from $reset -hold
set_input_delay 0 -clock core_clk $reset
set period [get_property [get_clocks core_clk] period]

foreach {kind delay} {recovery max removal min} {
    set paths [find_timing_paths -from $reset -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    set worst ""
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[string match u_core_reset_sync.* $endpoint]} continue
        if {![string match */RESET_B $endpoint]} {
            check::fail "$kind path to $endpoint, not a reset pin"
        }
        set slack [get_property $path slack]
        incr count
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where $endpoint
        }
    }
    if {$count == 0} {
        check::fail "no $kind check from core_rst_n at the $corner corner"
    }
    if {$kind eq "recovery"} {
        set lead [expr {$period - $worst}]
        set lead_at $where
    } else {
        set lag [expr {-$worst}]
        set lag_at $where
    }
}
check::say [format "%s: %d flops, lead %.3f ns (%s), lag %.3f ns (%s)" \
    $corner $count $lead $lead_at $lag $lag_at]
exit 0
