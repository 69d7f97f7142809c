# Bank clock lead

# Clock each bank's macros ahead of their capture flops
# The macro read path is the tightest fixed path, so the macros must not be clocked after the flops that
# take DOUT, and the SRAM input hold wants them early too, but by no more than 0.3 ns. Each channel's copy of
# a bank gate drives the four macro clock pins there. It starts right below its tap, and gets delay buffers
# in front of it until its macros lead their capture flops by about lead_target at the slow corner.
# The target sits above the middle of the 0 to 0.3 ns window, because the lead shrinks to about a third at
# the fast corner.
set lead_target 0.18
set bank_rounds 3
set bank_step 0.12
set fast_floor 0.05
set fast_step 0.045

set bank_gates [zsu_bank_gates]

# Delay each bank gate toward the target
# The first round counts with a long stage, so that no bank overshoots, and the next tops up with the delay
# that the bank's own stages gave.
set bank_added 0
set bank_delays {}
for {set round 1} {$round < $bank_rounds} {incr round} {
    set inserted 0
    foreach gate $bank_gates {
        set leads [zsu_bank_leads $gate]
        if {[llength $leads] == 0} {
            error "clock banks: no capture flop found below [$gate getName]"
        }
        set middle [expr {([tcl::mathfunc::min {*}$leads] + [tcl::mathfunc::max {*}$leads]) / 2.0}]

        # Learn the delay of one stage from the previous round
        set step $bank_step
        if {[dict exists $bank_delays [$gate getName]]} {
            lassign [dict get $bank_delays [$gate getName]] before count
            if {$before > $middle} {
                set step [expr {($before - $middle) / $count}]
            }
        }
        dict unset bank_delays [$gate getName]

        set stages [expr {int(floor(($middle - $lead_target) / $step + ($round == 1 ? 0.0 : 0.5)))}]

        # Keep the lead at the fast corner
        # The capture flops' clock path is mostly cell delay and the macros' mostly wire, so the lead
        # shrinks more than the slow corner's figure suggests: one bank led by 0.16 ns at the slow corner
        # and by 0.005 ns at the fast one in a trial. Each stage takes about fast_step from the fast lead,
        # whose least value must stay over fast_floor.
        set fast_least [tcl::mathfunc::min {*}[zsu_bank_leads $gate arrival_min_rise]]
        set stages [expr {min($stages, int(floor(($fast_least - $fast_floor) / $fast_step)))}]
        if {$stages <= 0} continue
        zsu_delay_chain bankdelay [list [$gate findITerm CLK]] $stages
        dict set bank_delays [$gate getName] [list $middle $stages]
        incr inserted $stages
    }
    incr bank_added $inserted
    if {$inserted == 0} break
    estimate_parasitics -placement
}
# Report the leads
foreach gate $bank_gates {
    set leads [zsu_bank_leads $gate]
    set fast_leads [zsu_bank_leads $gate arrival_min_rise]
    puts [format "zsu: bank gate %s leads %.3f to %.3f ns (slow), %.3f to %.3f ns (fast)" [$gate getName] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [tcl::mathfunc::min {*}$fast_leads] \
        [tcl::mathfunc::max {*}$fast_leads]]
}
puts "zsu: $bank_added delay buffers ahead of [llength $bank_gates] bank gates"
