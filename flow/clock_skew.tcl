# Clock skew balance

# Delay the early groups of sinks below the taps
# The tree builder balances each tap net and each gated net on its own, so the groups below them arrive up to
# 0.6 ns apart. A group holds the flops below one clock gate, or the flops that a tap reaches without a gate.
# Each early group gets buffers in front of it until its mean arrival at the slow corner is nearest that
# of the latest group. Bank gates drive macros and are set against their capture flops in clock_banks.tcl.
set skew_rounds 3
set skew_step 0.12

# Tell whether a clock net leads to a clock gate, remembering the answer
proc zsu_leads_to_gate {net} {
    if {[info exists ::zsu_gated_cone([$net getId])]} {
        return $::zsu_gated_cone([$net getId])
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match sg13g2_*lgcp_* [$master getName]]} {
            set found 1
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            set output [[$iterm getInst] findITerm X]
            if {[$output getNet] ne "NULL" && [zsu_leads_to_gate [$output getNet]]} {
                set found 1
            }
        }
        if {$found} break
    }
    set ::zsu_gated_cone([$net getId]) $found
    return $found
}

# Find the group of a flop clock pin and the pin in front of which its delay goes
# The delay goes in front of the highest buffer whose cone holds no clock gate, so that no other group
# is delayed with it. The group is named after the gate or tap above.
proc zsu_clock_group {iterm} {
    set input $iterm
    set net [$iterm getNet]
    set climbing 1
    for {set level 0} {$level < 32} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return {}
        }
        set cell [$driver getInst]
        if {[string match sg13g2_*lgcp_* [[$cell getMaster] getName]]} {
            return [list [$cell getName] [expr {$climbing ? [$cell findITerm CLK] : $input}]]
        }
        if {[string match clktap_* [$net getName]] && ![string match clktap_*_regs [$net getName]]} {
            return [list [$net getName] $input]
        }
        if {$climbing && ![zsu_leads_to_gate $net]} {
            set input [$cell findITerm A]
        } else {
            set climbing 0
        }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

# Measure the mean arrival of every group at the slow corner
proc zsu_group_arrivals {} {
    set inputs {}
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
        set found [zsu_clock_group $iterm]
        if {$found eq ""} continue
        lassign $found name input
        dict set inputs $name [$input getId] $input
        dict lappend arrivals $name [get_property $pin arrival_max_rise]
    }
    set result {}
    dict for {name times} $arrivals {
        set sum 0.0
        foreach time $times {
            set sum [expr {$sum + $time}]
        }
        dict set result $name [list [expr {$sum / [llength $times]}] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [dict values [dict get $inputs $name]]]
    }
    return $result
}

# Put a gated group's delay behind its gate where the enable has time to spare
# A chain behind the gate toggles only in the cycles in which the gate is open, about 40% of them in the
# bench workload, while one in front of it toggles in every cycle. The gate's clock then arrives earlier by
# the chain's delay, so the chain moves only where the enable's setup slack exceeds that delay by 0.3 ns.
proc zsu_delay_inputs {inputs delay} {
    if {[llength $inputs] != 1} {
        return $inputs
    }
    set pin [lindex $inputs 0]
    set gate [$pin getInst]
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]] || [[$pin getMTerm] getName] ne "CLK"} {
        return $inputs
    }
    if {[get_property [get_pins [$gate getName]/GATE] slack_max] < $delay + 0.3} {
        return $inputs
    }
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    incr ::zsu_gated_delays
    return $loads
}

# Aim every group at the latest one
# The first round counts with a long stage, and later rounds top up with the delay that each group's own
# stages gave. Every round rounds down, so that no group overshoots the target: with small leaf buffers the
# flops of one group spread over up to 0.2 ns, and an overshoot moved the latest flops and the skew.
array unset ::zsu_gated_cone
set groups [zsu_group_arrivals]
set skew_target 0.0
dict for {name group} $groups {
    set skew_target [expr {max($skew_target, [lindex $group 0])}]
}
set skew_added 0
set skew_delays {}
set ::zsu_gated_delays 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
    set inserted 0
    dict for {name group} $groups {
        lassign $group mean earliest last inputs
        set step $skew_step
        if {[dict exists $skew_delays $name]} {
            lassign [dict get $skew_delays $name] before count
            if {$mean > $before} {
                set step [expr {($mean - $before) / $count}]
            }
        }
        set stages [expr {int(floor(($skew_target - $mean) / $step))}]
        if {$stages <= 0} continue
        set inputs [zsu_delay_inputs $inputs [expr {$stages * $step}]]
        zsu_delay_chain clkdelay $inputs $stages
        dict set skew_delays $name [list $mean $stages]
        incr inserted $stages
    }
    incr skew_added $inserted
    puts [format "zsu: round %d, %d delay buffers toward %.3f ns, %d chains behind a gate" $round $inserted \
        $skew_target $::zsu_gated_delays]
    if {$inserted == 0} break
    estimate_parasitics -placement
    array unset ::zsu_gated_cone
    set groups [zsu_group_arrivals]
}

# Delay single flops that still arrive early
# The tree builder hangs some flops a level or two higher than the rest of their tap, up to 0.2 ns early.
# The flops of one net that arrive a stage or more ahead of the target, less leaf_allowance, move behind
# stages of their own, hung from the same net. The allowance covers the groups that the rounds above left
# up to one stage short, which are still later than the banks' macros.
set leaf_step 0.1
set leaf_allowance 0.06
set leaf_added 0
set early {}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
    set stages [expr {int(floor(($skew_target - $leaf_allowance - [get_property $pin arrival_max_rise]) /
        $leaf_step))}]
    if {$stages <= 0} continue
    dict lappend early [list [[$iterm getNet] getId] $stages] $iterm
}
dict for {key pins} $early {
    zsu_delay_chain clkdelay $pins [lindex $key 1]
    incr leaf_added [lindex $key 1]
}
estimate_parasitics -placement
puts "zsu: $leaf_added delay buffers ahead of [dict size $early] sets of early flops"

# Report the flop spread
set spread_min 1e9
set spread_max 0.0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || [[[$iterm getInst] getMaster] isBlock]} continue
    set time [get_property $pin arrival_max_rise]
    set spread_min [expr {min($spread_min, $time)}]
    set spread_max [expr {max($spread_max, $time)}]
}
puts [format "zsu: %d delay buffers ahead of early groups and leaves, flops from %.3f to %.3f ns" \
    [expr {$skew_added + $leaf_added}] $spread_min $spread_max]
