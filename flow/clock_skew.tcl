# Clock skew balance

# Delay the leaves that the tree builder left early
# The tree builder balances the gated branches against the free ones only coarsely, so free leaves arrive
# up to 0.9 ns before the flops behind the large clock gates. Each leaf buffer whose sinks all arrive more
# than skew_target ahead of the latest sink at the slow corner gets buffers in front of it. Clock gates
# that drive their flops directly are treated the same way. The flop spread grew from the target to
# 0.43 ns after repair and global routing (run R5), so the target is kept under half of the 0.6 ns limit.
set skew_target 0.25
set step_delay 0.12
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]

set latest 0.0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}

set added 0
foreach driver [$block getInsts] {
    set master [[$driver getMaster] getName]
    if {[string match clkbuf_* [$driver getName]] && [string match sg13g2_buf_* $master]} {
        set input [$driver findITerm A]
        set output [$driver findITerm X]
    } elseif {[string match sg13g2_slgcp_* $master]} {
        set input [$driver findITerm CLK]
        set output [$driver findITerm GCLK]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set flops {}
    set others 0
    set earliest 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr others
            continue
        }
        set arrival [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
        lappend flops [list $iterm $arrival]
        set earliest [expr {min($earliest, $arrival)}]
    }
    if {[llength $flops] == 0} continue
    set steps [expr {int(floor(($latest - $skew_target - $earliest) / $step_delay))}]
    if {$steps <= 0} continue

    # Delay the whole leaf, or only its early flops where it also feeds the tree below
    if {$others == 0} {
        set moved [list $input]
        set upstream [$input getNet]
    } else {
        set moved {}
        foreach flop $flops {
            lassign $flop iterm arrival
            if {$latest - $skew_target - $arrival >= $step_delay} {
                lappend moved $iterm
            }
        }
        set upstream $net
    }
    lassign [[[lindex $moved 0] getInst] getLocation] x y
    for {set step 0} {$step < $steps} {incr step} {
        set name clkdelay_[incr added]
        set buffer [odb::dbInst_create $block $delay_master $name]
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream $next
    }
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $upstream
    }
}
puts [format "zsu: latest sink %.3f ns, %d delay buffers ahead of early leaves" $latest $added]
estimate_parasitics -placement
