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
# The smallest size whose slow-corner output slew stays near 0.12 ns wins. The load counts each input pin and
# the half-perimeter of the pins' box at the clock wire's capacitance. At the slow corner buf_2 gives about
# 3.4 ps of slew per fF, and each size up halves that.
set ::clock_sizes {2 4 8 16}
set ::clock_size_load {0.035 0.070 0.140 0.280}

proc zsu_clock_load {iterms} {
    set load 0.0
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set cell [$iterm getInst]
        set pin [lindex [get_lib_pins */[[$cell getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set load [expr {$load + [get_property $pin capacitance]}]
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    return [expr {$load + $span * 1.75e-4}]
}

proc zsu_clock_master {iterms} {
    set load [zsu_clock_load $iterms]
    foreach size $::clock_sizes limit $::clock_size_load {
        if {$load <= $limit} {
            return [[ord::get_db] findMaster sg13g2_buf_$size]
        }
    }
    return [[ord::get_db] findMaster sg13g2_buf_16]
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
            set group_pins [lmap point $group {lindex $point 0}]
            set name [$buffer getName]_copy$copy
            set clone [odb::dbInst_create $block [zsu_clock_master $group_pins] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            if {[$net getNonDefaultRule] ne "NULL"} {
                $output setNonDefaultRule [$net getNonDefaultRule]
            }
            [$clone findITerm A] connect $upstream
            [$clone findITerm X] connect $output
            set x 0
            set y 0
            foreach point $group {
                lassign $point iterm load_x load_y
                $iterm disconnect
                $iterm connect $output
                incr x $load_x
                incr y $load_y
            }
            $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $clone setPlacementStatus PLACED
            incr split
        }
        set kept [lmap point [lrange $points 0 [expr {$share - 1}]] {lindex $point 0}]
        $buffer swapMaster [zsu_clock_master $kept]
    }
    puts "zsu: $split clock buffer copies for a fanout of $limit at most"
}
zsu_split_clock_fanout 8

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
    set master [zsu_clock_master $loads]
    if {$master ne [$buffer getMaster]} {
        $buffer swapMaster $master
        incr resized
    }
    dict incr sizes [$master getName]
}
puts "zsu: $resized tree buffers resized, [join [lmap {name count} $sizes {list $count $name}] {, }]"
estimate_parasitics -placement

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

# Split the delay chains' outputs too, then legalize the new buffers
zsu_split_clock_fanout 8
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
