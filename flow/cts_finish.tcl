# Clock tree finish

# Stop unless the trunk hook has run
# The balance below works on the groups under the trunk's taps, so it needs PRE_CTS_TCL = clock_trunk.tcl.
if {[[ord::get_db_block] findInst clktrunk_root] eq "NULL"} {
    error "clock finish: no clock trunk in the database; set PRE_CTS_TCL to clock_trunk.tcl"
}

# Read the constraints again with the tree built
# Port delays count from the registers' mean clock arrival, which exists only now. ORFS has dropped
# SDC_FILE by this stage, so the path comes in ZSU_SDC.
set ::clock_tree_built 1
read_sdc $::env(ZSU_SDC)
set_propagated_clock [all_clocks]
source [file join $::env(ZSU_FLOW) loop_reserve.tcl]
source [file join $::env(ZSU_FLOW) tie_reserve.tcl]

# Estimate clock wires as the router lays them
# The platform's clock wire model is Metal2 (2.49 ohm/um). The routed R6 clock nets ran 23% on Metal2, 43% on
# Metal3 and 34% on Metal4 and Metal5, which averages 1.47 ohm/um and 0.175 fF/um. With the platform's model
# the extracted banks led their flops by up to 0.2 ns more than estimated.
set_wire_rc -clock -resistance 1.47e-3 -capacitance 1.75e-4
estimate_parasitics -placement

source [file join $::env(ZSU_FLOW) clock_procs.tcl]

# Size a clock buffer for its own loads and wire
# The first guess is the smallest size whose load is under its limit. The load counts each input pin and
# the half-perimeter of the box around the pins and the buffer at the clock wire's 0.175 fF/um. At the slow
# corner buf_2 gives about 3.0 ps of slew per fF, and each size up halves that, so each limit gives about
# 0.12 ns. The slew repair below then sizes up wherever the estimated wires give more.
set ::clock_sizes {2 4 8 16}
set ::clock_size_load {0.035 0.070 0.140 0.280}
set ::clock_wire_cap 1.75e-4

proc zsu_clock_load {x y iterms} {
    set load 0.0
    set xs [list $x]
    set ys [list $y]
    foreach iterm $iterms {
        set cell [$iterm getInst]
        set pin [lindex [get_lib_pins */[[$cell getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set load [expr {$load + [get_property $pin capacitance]}]
        lassign [$cell getLocation] load_x load_y
        lappend xs $load_x
        lappend ys $load_y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    return [expr {$load + $span * $::clock_wire_cap}]
}

proc zsu_clock_master {x y iterms} {
    set load [zsu_clock_load $x $y $iterms]
    foreach size $::clock_sizes limit $::clock_size_load {
        if {$load <= $limit} {
            return [[ord::get_db] findMaster sg13g2_buf_$size]
        }
    }
    return [[ord::get_db] findMaster sg13g2_buf_16]
}

# Size up each clock buffer whose net still has a slow clock edge
# The guess above misses long Steiner routes and leaves whose loads spread over 100 um or more. With the
# wires estimated, every tree and delay buffer whose output or load pins see more than slew_limit at the
# slow corner goes up one size, and the nets are estimated again, for up to six rounds.
proc zsu_clock_slew_repair {slew_limit} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= 6} {incr round} {
        set resized 0
        foreach buffer [$block getInsts] {
            if {![regexp {^(clkbuf|clkdelay|bankdelay)} [$buffer getName]]} continue
            if {![regexp {^sg13g2_buf_(\d+)$} [[$buffer getMaster] getName] -> size] || $size >= 16} continue
            set worst 0.0
            foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
            if {$worst > $slew_limit} {
                $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_[expr {$size * 2}]]
                incr resized
            }
        }
        estimate_parasitics -placement
        puts "zsu: slew round $round, $resized clock buffers sized up"
        if {$resized == 0} break
    }

    # Report the slowest clock pin
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "zsu: slowest clock pin %.3f ns at %s" $worst $where]
}

# Copy clock buffers that drive more than eight loads
# Below some cloned clock gates the tree builder's root buffer drives 16 branch buffers (R12), above the
# kit's fanout limit of 8. Each copy takes the loads on its own side of the median along the wider spread,
# so the tree keeps its depth. The buffer and each copy are sized for their own loads and wire.
proc zsu_split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} continue
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match sg13g2_buf_* [$master getName]]} {
            puts "zsu: [$net getName] drives [llength $loads] loads from [$master getName], left as it is"
            continue
        }

        # Order the loads along the wider spread
        set points [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set points [lsort -integer -index $axis $points]
        set copies [expr {([llength $loads] + $limit - 1) / $limit}]
        set share [expr {([llength $loads] + $copies - 1) / $copies}]

        # Hand each later share to a copy placed at its centre
        set upstream [[$buffer findITerm A] getNet]
        for {set copy 1} {$copy < $copies} {incr copy} {
            set group [lrange $points [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 1]
                incr y [lindex $point 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set name [$buffer getName]_copy$copy
            set clone [odb::dbInst_create $block [zsu_clock_master $x $y [lmap point $group {lindex $point 0}]] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $output setNonDefaultRule [$net getNonDefaultRule]
            }
            [$clone findITerm A] connect $upstream
            [$clone findITerm X] connect $output
            foreach point $group {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $output
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
            incr split
        }
        set kept [lmap point [lrange $points 0 [expr {$share - 1}]] {lindex $point 0}]
        $buffer swapMaster [zsu_clock_master {*}[$buffer getLocation] $kept]
    }
    puts "zsu: $split clock buffer copies for a fanout of $limit at most"
}
zsu_split_clock_fanout 8

# Hang each bank gate from its tap
# Below the tree builder's branches a bank gate's clock was mostly wire, and the capture flops' mostly cell
# delay, so the lead shrank to nothing at the fast corner: one bank led by 0.16 ns at the slow corner and by
# -0.004 ns at the fast one in a trial. Straight from the tap the gate is early, and the bank balance puts
# buffers in front of it, so that both paths are mostly cell delay. The tree buffers that drove only the gate
# are removed.
foreach gate [zsu_bank_gates] {
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    set tap_net $net
    while {![string match clktap_* [[[$tap_net getFirstOutput] getInst] getName]]} {
        set tap_net [[[[$tap_net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$tap_net eq $net} continue
    $clock disconnect
    $clock connect $tap_net
    while {$net ne $tap_net} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} break
        set buffer [[$net getFirstOutput] getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
    puts "zsu: bank gate [$gate getName] hangs from [$tap_net getName]"
}
estimate_parasitics -placement

# Size every tree buffer below the taps for its own loads
# The tree builder sizes its buffers for the longest wire it characterizes, and gave buf_8 to most leaves
# of five flops. Each buffer now takes the smallest size that drives its net.
set resized 0
set sizes {}
foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    set loads {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set master [zsu_clock_master {*}[$buffer getLocation] $loads]
    if {$master ne [$buffer getMaster]} {
        $buffer swapMaster $master
        incr resized
    }
    dict incr sizes [$master getName]
}
puts "zsu: $resized tree buffers resized, [join [lmap {name count} $sizes {list $count $name}] {, }]"
estimate_parasitics -placement
zsu_clock_slew_repair 0.12

# Balance the groups below the taps, then clock the banks ahead of their flops
set ::zsu_delay_count 0
source [file join $::env(ZSU_FLOW) clock_skew.tcl]
source [file join $::env(ZSU_FLOW) clock_banks.tcl]
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners
# The equality nets' targets follow the greater-than nets' required times with the tree built.
zsu_tie_budget
repair_timing_helper -setup
repair_timing_helper -hold

# Split the delay chains' outputs too, and hold the slew and the bank leads again
# Repair and the split change the loads of some clock nets, and in a trial the bank leads went from 0.234
# to 0.33 ns between the balance above and the end of this stage. The banks are balanced again last,
# because the balance only delays a bank gate.
zsu_split_clock_fanout 8
estimate_parasitics -placement
zsu_clock_slew_repair 0.12
source [file join $::env(ZSU_FLOW) clock_banks.tcl]

# Legalize the new and resized buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
