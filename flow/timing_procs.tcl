# Timing procedures

# Find the later arrival of the two edges
proc zsu_latest_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Find the earlier required time of the two edges
# A pin that no path times raises an error, which each caller reports in its own way.
proc zsu_required {pin} {
    set required 1e30
    foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            set required [expr {min($required, $slack + [get_property $pin arrival_max_$edge])}]
        }
    }
    if {$required > 1e6} {
        error "[get_full_name $pin] is not timed"
    }
    return $required
}
