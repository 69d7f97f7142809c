# Bank clock lead

# Clock each bank's macros ahead of their capture flops
# The macro read path is the tightest fixed path, so the macros must not be clocked after the flops that
# take DOUT, and the SRAM input hold wants them early too, but by no more than 0.3 ns. The tree builder
# balances the bank gate like any other sink, so each bank gate is moved up its branch until its macros
# lead their capture flops by about lead_target at the slow corner. The fast corner leads by less, because
# the long bank wires do not scale with the cells. The target sits in the middle of the 0 to 0.3 ns window.
set lead_target 0.16
set lead_limit 0.22
set bank_step_delay 0.12
set bank_delays 0
set block [ord::get_db_block]
set bank_delay_master [[ord::get_db] findMaster sg13g2_buf_4]

proc zsu_clock_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Find the flops whose D a macro's DOUT drives, through buffers
proc zsu_capture_flops {macro} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match sg13g2_sdf* $master] && [[$load getMTerm] getName] eq "D"} {
                    dict set found [$cell getName]/CLK 1
                } elseif {[string match sg13g2_buf_* $master]} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

foreach gate [$block getInsts] {
    if {![string match {*gen_bank*u_clock_gate.u_cell} [$gate getName]]} continue
    regexp {^(.*)u_clock_gate\.u_cell$} [$gate getName] -> bank

    # Measure the lead of each macro of the bank
    set leads {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock] || [string first $bank [$macro getName]] != 0} continue
        set flops [zsu_capture_flops $macro]
        if {[llength $flops] == 0} continue
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [zsu_clock_arrival $flop]}]
        }
        foreach pin {A_CLK B_CLK} {
            lappend leads [expr {$sum / [llength $flops] - [zsu_clock_arrival [$macro getName]/$pin]}]
        }
    }
    set lead_min [tcl::mathfunc::min {*}$leads]
    set lead_max [tcl::mathfunc::max {*}$leads]

    # Walk up the branch and pick the tap that brings the bank nearest the target
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [zsu_clock_arrival [$gate getName]/CLK]
    set best_net [$clock_pin getNet]
    set best_gain 0.0
    set net $best_net
    for {set step 0} {$step < 8} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set gain [expr {$gate_arrival - [zsu_clock_arrival [$driver getName]/A]}]
        if {$lead_max + $gain > $lead_limit} break
        if {abs(($lead_min + $lead_max) / 2.0 + $gain - $lead_target) <
                abs(($lead_min + $lead_max) / 2.0 + $best_gain - $lead_target)} {
            set best_net $net
            set best_gain $gain
        }
    }
    puts [format "zsu: bank %s leads %.3f to %.3f ns, moved to %s for %.3f ns more" \
        $bank $lead_min $lead_max [$best_net getName] $best_gain]
    if {$best_net ne [$clock_pin getNet]} {
        $clock_pin disconnect
        $clock_pin connect $best_net
    }

    # Delay a bank that leads by too much
    # A bank whose gate the tree builder put early can only be slowed down. Buffers go in front of its gate
    # until the middle of its leads is nearest the target.
    set middle [expr {($lead_min + $lead_max) / 2.0 + $best_gain}]
    set steps [expr {int(round(($middle - $lead_target) / $bank_step_delay))}]
    lassign [$gate getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        set name bankdelay_[incr bank_delays]
        set buffer [odb::dbInst_create $block $bank_delay_master $name]
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm X] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $clock_pin disconnect
        $clock_pin connect $next
    }
    if {$steps > 0} {
        puts [format "zsu: bank %s delayed by %d buffers" $bank $steps]
    }
}

# Remove clock buffers left without a load
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        set removed 1
    }
}
estimate_parasitics -placement
