# Rev B metal-only ECO

set flow [file normalize [file join [file dirname [info script]] .. flow]]
set input $::env(ZSU_REVB_INPUT)
set output $::env(ZSU_REVB_OUTPUT)
set reports $::env(ZSU_REVB_REPORTS)
set max_gates 30
set max_fanout 8
file mkdir $reports
set started [clock seconds]

proc say {message} {
    puts [format "revb: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
    flush stdout
}

# Read rev A with its slow-corner views and parasitics
# The tie sites are timed on rev A before any change, to find the rev A stages that need a spare buffer.
source [file join $flow .. scripts signoff common.tcl]
set check::name revb
check::read_corner slow
read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "read $input"
check::read_parasitics $::env(ZSU_REVB_SPEF) 1
check::read_constraints func [file join $flow .. constraints zsu.sdc]

# Index instances and nets by their plain names
proc plain {name} {
    return [string map {\\ ""} $name]
}
set inst_by_name {}
foreach inst [$block getInsts] {
    dict set inst_by_name [plain [$inst getName]] $inst
}
set net_by_name {}
foreach net [$block getNets] {
    dict set net_by_name [plain [$net getName]] $net
}

proc find_net {name} {
    if {![dict exists $::net_by_name $name]} {
        error "no net $name"
    }
    return [dict get $::net_by_name $name]
}

proc literal {text} {
    return [string map {[ \\[ ] \\] . \\. $ \\$} $text]
}

proc insts_matching {pattern} {
    set found {}
    dict for {name inst} $::inst_by_name {
        if {[regexp $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

# Record each cell's place and each net's pins
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Record the wires of every net into an SRAM input
# Rev B cannot add a hold buffer, so a rerouted SRAM input net keeps only the hold that rev A left. Each
# such net's routed wire is kept as its encoding, so that the nets that the ECO reroutes can be listed.
proc wire_code {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set code {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        lappend code [$wire getOpcode $i] [$wire getData $i]
    }
    return $code
}
proc sram_input_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
            if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set sram_wires_before {}
dict for {name net} [sram_input_nets] {
    dict set sram_wires_before $name [wire_code $net]
}
say "recorded the wires of [dict size $sram_wires_before] SRAM input nets"

# Open the routing with rev A's layers and adjustments
source $flow/route_setup.tcl
global_route -start_incremental

# Small helpers on pins and places
proc center {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    return [list $x $y]
}

proc centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [center $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# A load serves only the scan chain if it is a scan data pin, or a buffer or delay cell in front of one
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        return 1
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach load [loads [$out getNet]] {
            if {![scan_only $load]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

proc functional_loads {net} {
    return [lmap iterm [loads $net] {expr {[scan_only $iterm] ? [continue] : $iterm}}]
}

# Walk up through buffers to the net that a logic cell or a register drives
proc source_net {net} {
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "" || ![is_buffer [$iterm getInst]]} {
            return $net
        }
        set net [pin_net [$iterm getInst] A]
    }
}

# Find the spare cells and their groups
# Spare cells are named spare_GROUP_ROLE. A gate is free while every input is tied and its output
# drives nothing; a flop is free while its D input is tied.
proc tied {net} {
    set iterm [driver $net]
    return [expr {$iterm ne "" && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]}]
}

proc spare_free {inst} {
    if {[is_flop $inst]} {
        return [tied [pin_net $inst D]]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [loads $net]]} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![tied $net])} {
            return 0
        }
    }
    return 1
}

set spares {}
set group_count 0
foreach inst [insts_matching {^spare_[^_]+_}] {
    regexp {^spare_([^_]+)_(.+)$} [plain [$inst getName]] -> group role
    if {[regexp {^sg13g2_tie} [[$inst getMaster] getName]]} continue
    if {$role eq "flop0"} {
        incr group_count
    }
    if {[spare_free $inst]} {
        dict set spares [$inst getName] [list $inst $group [[$inst getMaster] getName] [center $inst]]
    }
}
say "$group_count spare groups, [dict size $spares] free spare cells"
if {$group_count == 0} {
    error "no spare group in $input"
}

# Take the free spare of one master nearest to a point
set used {}
proc take_spare {change master point purpose {only_group ""}} {
    set best ""
    dict for {name spare} $::spares {
        lassign $spare inst group cell place
        if {$cell ne $master || ($only_group ne "" && $group ne $only_group)} continue
        set gap [distance $place $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $name $gap]
        }
    }
    if {$best eq ""} {
        error "no free $master left for $purpose"
    }
    lassign $best name gap
    lassign [dict get $::spares $name] inst group cell place
    dict unset ::spares $name
    $inst setDoNotTouch 0
    lappend ::used [list $change $purpose [plain $name] $cell $group {*}$place $gap]
    return $inst
}

# Move a pin onto a net
proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Insert a spare gate into a net
# The gate reads the net, and the net's functional loads move to the gate's output.
proc intercept {net gate input output name} {
    set moved [functional_loads $net]
    if {[llength $moved] == 0} {
        error "net [$net getName] has no functional load to intercept"
    }
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set new [odb::dbNet_create $::block $name]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $new
    }
    attach $gate $input $net
    attach $gate $output $new
    return $new
}

# Find the hook nets of both kinds
set zero_hooks {}
set equal_hooks {}
foreach name [lsort -dictionary [dict keys $net_by_name]] {
    if {[regexp {^(.*)revb_count_zero\[(\d+)\]$} $name -> scope sample]} {
        lappend zero_hooks [list $name $scope $sample]
    }
    if {[regexp {^(.*)revb_depth_equal\[(\d+)\]$} $name -> scope sample]} {
        lappend equal_hooks [list $name $scope $sample]
    }
}
say "[llength $zero_hooks] zero-stop hooks, [llength $equal_hooks] tie hooks"
if {[llength $zero_hooks] == 0 || [llength $zero_hooks] != [llength $equal_hooks]} {
    error "found [llength $zero_hooks] revb_count_zero and [llength $equal_hooks] revb_depth_equal nets"
}

# Time the tie sites on rev A
# Rev B's AO21 takes over the greater-than net, so a site keeps the required time on that net less the
# later of the equality and greater-than arrivals. The AO21 takes about 0.3 ns at the slow corner. Below
# 0.8 ns, the slowest stage on the worst path after the site, where a size-1 rev A gate drives a long
# wire, gets a spare OR2 beside its driver to drive that wire.
set buffer_below 0.8
set slow_stage 0.6
source $flow/timing_procs.tcl
proc sta_driver {name} {
    set iterm [driver [find_net $name]]
    if {$iterm eq ""} {
        error "net $name has no driver"
    }
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
set slow_nets {}
foreach hook $equal_hooks {
    lassign $hook name scope sample
    set equal [sta_driver $name]
    set greater [sta_driver "${scope}greater_4\[$sample\]"]
    set required [zsu_required $greater]
    set reserve [expr {$required - max([zsu_latest_arrival $equal], [zsu_latest_arrival $greater])}]
    if {$reserve >= $buffer_below} {
        say [format "tie site %s: reserve %.3f ns on rev A" $name $reserve]
        continue
    }
    set path [lindex [find_timing_paths -through $greater -path_delay max -group_path_count 1] 0]
    set after 0
    set previous ""
    set slowest ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set time [get_property $point arrival]
        if {$after && [get_property $pin direction] eq "output" && $previous ne ""} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set delay [expr {$time - $previous}]
            if {[regexp {_1$} [[$inst getMaster] getName]] && ![is_buffer $inst] && ![is_flop $inst]
                    && $delay >= $slow_stage && ($slowest eq "" || $delay > [lindex $slowest 1])} {
                set slowest [list $inst $delay [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
            }
        }
        if {[get_full_name $pin] eq [get_full_name $greater]} {
            set after 1
        }
        set previous $time
    }
    if {$slowest eq ""} {
        say [format "tie site %s: reserve %.3f ns on rev A, no size-1 stage over %.1f ns after it" \
            $name $reserve $slow_stage]
        continue
    }
    lassign $slowest inst delay net
    say [format "tie site %s: reserve %.3f ns on rev A, %s (%s) takes %.3f ns after it" \
        $name $reserve [plain [$inst getName]] [[$inst getMaster] getName] $delay]
    if {[lsearch -exact [dict keys $slow_nets] $net] < 0} {
        dict set slow_nets $net [list $inst $name]
    }
}

# Zero stop
# The decrement select of a sample is the A+5 count-delta register decrement_5[s] of its lane. A MUX2
# with A1 tied low passes it while the count is not zero (S = revb_count_zero[s]), which is the AND
# of the decrement with the inverted borrow in one gate. The late borrow takes the select input.
foreach hook $zero_hooks {
    lassign $hook name scope sample
    set lane [regsub {u_update\.$} $scope ""]
    set registers [insts_matching "^[literal $lane]decrement_5\\\[$sample\\\]"]
    set registers [lmap inst $registers {expr {[is_flop $inst] ? $inst : [continue]}}]
    if {[llength $registers] != 1} {
        error "hook $name: found [llength $registers] decrement registers for sample $sample in $lane"
    }
    set register [lindex $registers 0]
    set decrement [pin_net $register Q]
    set hook_net [find_net $name]
    set hook_driver [driver $hook_net]
    if {$hook_driver eq ""} {
        error "hook $name has no driver"
    }
    set ends [list [$hook_driver getInst]]
    set near [centroid [concat $ends [lmap iterm [functional_loads $decrement] {$iterm getInst}]]]
    set gate [take_spare zero_stop sg13g2_mux2_1 $near "$name"]
    set lane_index [regexp -inline {\d+} $lane]
    intercept $decrement $gate A0 X revb_decrement_stop_${lane_index}_$sample
    attach $gate S $hook_net
    say "zero stop: [plain [$register getName]] through [$gate getName] on $name"
}

# Tie fail sites
# One AO21 per site takes over the greater-than net: X = greater_4[s] | (revb_depth_equal[s] & tie bit).
# The tie bit comes from the lane's buffer, connected further down.
set tie_sites {}
foreach hook $equal_hooks {
    lassign $hook name scope sample
    set equal [find_net $name]
    set greater [find_net "${scope}greater_4\[$sample\]"]
    set ends [list [[driver $equal] getInst] [[driver $greater] getInst]]
    set near [centroid [concat $ends [lmap iterm [functional_loads $greater] {$iterm getInst}]]]
    set gate [take_spare tie_fail sg13g2_a21o_1 $near $name]
    set lane_index [regexp -inline {\d+} $scope]
    intercept $greater $gate B1 X revb_fail_${lane_index}_$sample
    attach $gate A1 $equal
    dict lappend tie_sites $scope $gate
    say "tie site: [$gate getName] on $name"
}

# Buffer the slow rev A stages behind the short tie sites
set driven 0
dict for {net entry} $slow_nets {
    lassign $entry driver site
    set buffer [take_spare tie_fail sg13g2_or2_1 [center $driver] "drive for $site"]
    set name revb_drive_[incr driven]
    intercept $net $buffer A X $name
    attach $buffer B $net
    say "drive: [$buffer getName] takes [$net getName] from [plain [$driver getName]] for $site"
}

# Find ENABLE's register and its write mux
set enables [lmap inst [insts_matching {(^|\.)u_regfile\.enable(\$|$)}] {expr {[is_flop $inst] ? $inst : [continue]}}]
if {[llength $enables] != 1} {
    error "found [llength $enables] ENABLE registers"
}
set enable [lindex $enables 0]
set enable_q [pin_net $enable Q]
set write_mux [[driver [pin_net $enable D]] getInst]
if {[[$write_mux getMaster] getName] ne "sg13g2_mux2_1"} {
    error "ENABLE's D is driven by [[$write_mux getMaster] getName], not a MUX2"
}
set write_select [pin_net $write_mux S]
set hold_pin ""
foreach pin {A0 A1} {
    if {[source_net [pin_net $write_mux $pin]] eq $enable_q} {
        set hold_pin $pin
    }
}
if {$hold_pin eq ""} {
    error "ENABLE's write mux does not hold its output"
}
set data_pin [expr {$hold_pin eq "A0" ? "A1" : "A0"}]
set data0 [[driver [source_net [pin_net $write_mux $data_pin]]] getInst]
if {![regexp {^(.*)request_data\[0\]} [plain [$data0 getName]] -> data_scope]} {
    error "ENABLE is written from [plain [$data0 getName]], not request_data\[0\]"
}
set data1 [lindex [insts_matching "^[literal $data_scope]request_data\\\[1\\\]"] 0]
set data1_q [pin_net $data1 Q]
say "ENABLE [plain [$enable getName]] is written through [$write_mux getName]\
    ($data_pin from request_data, S [$write_select getName])"

# Find the core reset net of ENABLE's register
# The spare flops take the same reset from a net of the same buffer tree that has room for one more load.
proc tree_nets {root} {
    set nets [list $root]
    foreach load [loads $root] {
        set inst [$load getInst]
        if {[is_buffer $inst]} {
            set out [pin_net $inst X]
            lappend nets {*}[tree_nets $out]
        }
    }
    return $nets
}
set reset_root [source_net [pin_net $enable RESET_B]]
set reset_nets [tree_nets $reset_root]

# Take the reset net whose pins, with the flop, span the least wire
# The router routes a touched net again from scratch. A long net of the tree can then come back with a long
# Metal2 run at one far buffer input and break the antenna rule, as net9756 of run R18 did at fanout9756/A.
proc take_reset {flop} {
    set best ""
    foreach net $::reset_nets {
        set count [llength [loads $net]]
        if {$count >= $::max_fanout} continue
        lassign [center $flop] left bottom
        set right $left
        set top $bottom
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] x y
            set left [expr {min($left, $x)}]
            set right [expr {max($right, $x)}]
            set bottom [expr {min($bottom, $y)}]
            set top [expr {max($top, $y)}]
        }
        set span [expr {$right - $left + $top - $bottom}]
        if {$best eq "" || $span < [lindex $best 1]} {
            set best [list $net $span]
        }
    }
    if {$best eq ""} {
        error "no net of the core reset tree has room for another load"
    }
    attach $flop RESET_B [lindex $best 0]
    return [lindex $best 0]
}

# Find the load enable of the lanes' sample-position copies
# The copies are loaded through a clock gate, whose GATE input is the enable, or through a hold mux.
proc load_enable {flop} {
    set net [pin_net $flop CLK]
    while {1} {
        set iterm [driver $net]
        if {$iterm eq ""} break
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {gcp} $master]} {
            return [list [pin_net $inst GATE] A1]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
        set input [lindex [lmap it [$inst getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
        set net [$input getNet]
    }
    set mux [[driver [pin_net $flop D]] getInst]
    if {[[$mux getMaster] getName] eq "sg13g2_mux2_1"} {
        foreach pin {A0 A1} other {A1 A0} {
            if {[source_net [pin_net $mux $pin]] eq [pin_net $flop Q]} {
                return [list [pin_net $mux S] $other]
            }
        }
    }
    error "[plain [$flop getName]] has neither a clock gate nor a hold mux"
}
set copies [lmap inst [insts_matching {sample_pos_work\[}] {expr {[is_flop $inst] ? $inst : [continue]}}]
if {[llength $copies] == 0} {
    error "no sample_pos_work register"
}
set copy_enables {}
foreach copy $copies {
    dict set copy_enables {*}[load_enable $copy]
}
set enable_names [lmap net [dict keys $copy_enables] {$net getName}]
say "[llength $copies] sample-position copies, loaded by [join $enable_names {, }]"

# CTRL bit 1 and its working copy
# Both registers come from one group, so that the working copy's short path from the CTRL bit sees no
# clock skew.
set best ""
foreach name [dict keys $spares] {
    if {![regexp {^spare_(.+)_flop0$} [plain $name] -> group]} continue
    if {![dict exists $spares spare_${group}_flop1]} continue
    set gap [distance [lindex [dict get $spares $name] 3] [center $enable]]
    if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $group $gap]
    }
}
if {$best eq ""} {
    error "no spare group has both flops free"
}
set control_group [lindex $best 0]
set control_point [lindex [dict get $spares spare_${control_group}_flop0] 3]
set ctrl_flop [take_spare tie_fail sg13g2_sdfrbpq_1 $control_point "ctrl_tie_fail" $control_group]
set work_flop [take_spare tie_fail sg13g2_sdfrbpq_1 $control_point "tie_fail_work" $control_group]
set ctrl_q [pin_net $ctrl_flop Q]
set work_q [pin_net $work_flop Q]

# Write CTRL bit 1 with ENABLE's write select
set ctrl_mux [take_spare tie_fail sg13g2_mux2_1 $control_point "ctrl_tie_fail write"]
set ctrl_next [odb::dbNet_create $block revb_ctrl_tie_fail_next]
attach $ctrl_mux $hold_pin $ctrl_q
attach $ctrl_mux $data_pin $data1_q
attach $ctrl_mux S $write_select
attach $ctrl_mux X $ctrl_next
attach $ctrl_flop D $ctrl_next
set reset_net [take_reset $ctrl_flop]
say "ctrl_tie_fail: [$ctrl_flop getName] written by [$ctrl_mux getName], reset from [$reset_net getName]"

# Take the working copy at LOAD start
set best ""
dict for {net new_pin} $copy_enables {
    set room [expr {$max_fanout - [llength [loads $net]]}]
    if {$room < 1} continue
    set gap [distance [center [[driver $net] getInst]] $control_point]
    if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $net $gap $new_pin]
    }
}
if {$best eq ""} {
    error "no load enable of the sample-position copies has room for another load"
}
lassign $best load_net gap load_pin
set work_mux [take_spare tie_fail sg13g2_mux2_1 $control_point "tie_fail_work hold"]
set work_next [odb::dbNet_create $block revb_tie_fail_work_next]
attach $work_mux $load_pin $ctrl_q
attach $work_mux [expr {$load_pin eq "A1" ? "A0" : "A1"}] $work_q
attach $work_mux S $load_net
attach $work_mux X $work_next
attach $work_flop D $work_next
set reset_net [take_reset $work_flop]
say "tie_fail_work: [$work_flop getName] loaded by [$load_net getName] through [$work_mux getName],\
    reset from [$reset_net getName]"

# Read CTRL bit 1 back
# The CTRL address decode is the net that both ENABLE's write select and the read value of bit 0 use.
proc fanin_nets {net depth} {
    set nets [list $net]
    set iterm [driver $net]
    if {$depth == 0 || $iterm eq "" || [is_flop [$iterm getInst]]} {
        return $nets
    }
    foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets {*}[fanin_nets [$input getNet] [expr {$depth - 1}]]
        }
    }
    return $nets
}
set reads {}
foreach bit {0 1} {
    set found [lmap inst [insts_matching "^[literal $data_scope]read_data\\\[$bit\\\]"] \
        {expr {[is_flop $inst] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        error "found [llength $found] read_data\[$bit\] registers"
    }
    lappend reads [lindex $found 0]
}
lassign $reads read0 read1
set select_inputs [lmap iterm [[[driver $write_select] getInst] getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
set read_cone [fanin_nets [pin_net $read0 D] 3]

# Sort the decode nets by name
# Net handles would sort by memory address, so the gates that join the terms would change between runs.
set shared [lmap net $select_inputs {expr {$net in $read_cone ? [$net getName] : [continue]}}]
set decode [lmap name [lsort -unique $shared] {$block findNet $name}]
if {[llength $decode] < 1 || [llength $decode] > 3} {
    error "found [llength $decode] CTRL decode nets shared by the write select and read_data\[0\]"
}

# Join the decode terms and the bit with spare AND2 gates until two terms are left for the AO21
# Synthesis may split the decode over up to three nets, as in run R12, where the write select reads
# request_offset[0], the inverted request_offset[1] and a NOR of the higher bits.
set terms [concat $decode [list $ctrl_q]]
set joined 0
while {[llength $terms] > 2} {
    set and_gate [take_spare tie_fail sg13g2_and2_1 [center $read1] "CTRL bit 1 read decode"]
    set term_net [odb::dbNet_create $block revb_read_term_[incr joined]]
    attach $and_gate A [lindex $terms 0]
    attach $and_gate B [lindex $terms 1]
    attach $and_gate X $term_net
    set terms [concat [lrange $terms 2 end] [list $term_net]]
}
set read_gate [take_spare tie_fail sg13g2_a21o_1 [center $read1] "CTRL bit 1 read"]
intercept [pin_net $read1 D] $read_gate B1 X revb_read_value_1
attach $read_gate A1 [lindex $terms 0]
attach $read_gate A2 [lindex $terms 1]
say "read back: [$read_gate getName] on [plain [$read1 getName]] with decode\
    [join [lmap net $decode {$net getName}] ", "] and $joined AND2"

# Buffer the tie bit into the lanes
# An OR2 serves as the buffer, one for every two sites of a lane taken from west to east, because one
# OR2 for all four sites of lane 0 drove 0.34 pF against its limit of 0.3 pF. The buffers are taken near
# a point 120 um from the working copy toward the sites, so that each long wire starts at a driver.
# Rev B cannot add a diode, so every new wire must pass the antenna rule on the gate area at its far
# end. One OR2 input (0.18 um2) carries at most 180 um of 0.2 um wire at the ratio of 200, so a buffer
# farther than that from the working copy takes the bit on both inputs.
# Each 1 mm wire ends on a spare MUX2 beside its pair of sites, with A0, A1 and S all on the wire, so
# that X follows the bit. The router may step up to Metal5 anywhere along the wire, and the Metal3 and
# Metal4 beyond that step hang on the far gates alone until Metal5 is made. In run R12 about 340 um of
# them hung on one AO21 input (0.21 um2, ratio 320 against 200). The three MUX2 inputs give 0.86 um2,
# and the short wire from the MUX2 to its two sites stays below 200 on one AO21 input.
lassign [center $work_flop] flop_x flop_y
lassign [centroid [concat {*}[dict values $tie_sites]]] sites_x sites_y
set reach [expr {120.0 / hypot($sites_x - $flop_x, $sites_y - $flop_y)}]
set beside_x [expr {$flop_x + $reach * ($sites_x - $flop_x)}]
set beside_y [expr {$flop_y + $reach * ($sites_y - $flop_y)}]
dict for {scope gates} $tie_sites {
    set lane_index [regexp -inline {\d+} $scope]
    set gates [lsort -command {apply {{a b} {
        set x_a [lindex [center $a] 0]
        set x_b [lindex [center $b] 0]
        expr {$x_a < $x_b ? -1 : $x_a > $x_b}
    }}} $gates]
    for {set first 0} {$first < [llength $gates]} {incr first 2} {
        set pair [lrange $gates $first [expr {$first + 1}]]
        set names [join [lmap gate $pair {$gate getName}] {, }]
        set buffer [take_spare tie_fail sg13g2_or2_1 [list $beside_x $beside_y] "tie bit to $names"]
        set lane_net [odb::dbNet_create $block revb_tie_fail_${lane_index}_[expr {$first / 2}]]
        attach $buffer A $work_q
        lassign [center $buffer] buffer_x buffer_y
        if {abs($buffer_x - $flop_x) + abs($buffer_y - $flop_y) > 180.0} {
            attach $buffer B $work_q
        }
        attach $buffer X $lane_net

        set repeater [take_spare tie_fail sg13g2_mux2_1 [centroid $pair] "repeater to $names"]
        set sites_net [odb::dbNet_create $block revb_tie_fail_sites_${lane_index}_[expr {$first / 2}]]
        foreach pin {A0 A1 S} {
            attach $repeater $pin $lane_net
        }
        attach $repeater X $sites_net
        foreach gate $pair {
            attach $gate A2 $sites_net
        }
        say "tie buffer: [$buffer getName] drives $names of $scope through [$repeater getName]"
    }
}

# Count the spare cells per change
proc count_spares {} {
    global used reports max_gates
    set counts {zero_stop 0 tie_fail 0}
    foreach entry $used {
        dict incr counts [lindex $entry 0]
    }
    set summary [open $reports/revb_gates.txt w]
    puts $summary [format "%-10s %6s %6s" change cells limit]
    dict for {change count} $counts {
        puts $summary [format "%-10s %6d %6d" $change $count $max_gates]
        say "$change uses $count spare cells (limit $max_gates)"
    }
    puts $summary ""
    puts $summary [format "%-10s %-48s %-18s %-16s %-6s %9s %9s %8s" change purpose cell master group x_um y_um \
        away_um]
    foreach entry $used {
        lassign $entry change purpose name master group x y gap
        puts $summary [format "%-10s %-48s %-18s %-16s %-6s %9.2f %9.2f %8.1f" \
            $change $purpose $name $master $group $x $y $gap]
    }
    close $summary
    dict for {change count} $counts {
        if {$count > $max_gates} {
            error "$change uses $count spare cells, over $max_gates"
        }
    }
}
count_spares

# Check fanout on every net that gained a load
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    set count [llength [loads $net]]
    set count_before [expr {[dict exists $pins_before $name] ? [llength [dict get $pins_before $name]] - 1 : 0}]
    if {$count > $max_fanout && $count > $count_before} {
        error "net $name drives $count loads, over $max_fanout"
    }
}

# Remove the wires of every net whose pins changed
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
say "wires of $touched touched nets removed"
global_route -end_incremental
say "global route done"

# Route the touched nets
# The router takes its layers, Metal2 to Metal5, from set_routing_layers in route_setup.tcl.
set route_args [list -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5 -output_drc $reports/revb_drc.rpt -output_maze $reports/revb_maze.log]
detailed_route {*}$route_args
say "detailed route done"

# Stop on routing violations, open nets or antennas
# Rev B cannot add diodes, so an antenna violation on a rerouted net stops the ECO.
set violations 0
if {[file isfile $reports/revb_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/revb_drc.rpt]]]
}
say "router violations $violations"
set antennas [check_antennas -report_file $reports/revb_antennas.log]
say "antenna violations $antennas"

# Shield a net that still breaks the antenna rule with a spare input at the failing pin
# Rev B cannot add a diode. The free spare inverter nearest the failing gate takes the net on its input,
# which adds gate area at that end, and the net is routed again. In run R13 the sample-position load
# enable (_00374_), which the tie option's hold mux joins, reached 206 against 200 at a clock gate.
set shield_round 0
while {$antennas && !$violations && $shield_round < 2} {
    incr shield_round
    set failing {}
    set name ""
    set pin ""
    foreach line [split [exec cat $reports/revb_antennas.log] \n] {
        regexp {^Net:\s+(\S+)} $line -> name
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} {
            dict set failing $name $pin
        }
    }
    if {[dict size $failing] == 0} {
        error "check_antennas found $antennas nets, but $reports/revb_antennas.log names none"
    }

    global_route -start_incremental
    dict for {name pin} $failing {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [find_net [plain $name]]
        }
        set gate_name [plain [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {![dict exists $inst_by_name $gate_name]} {
            error "antenna report names an unknown pin $pin"
        }
        set gate [dict get $inst_by_name $gate_name]

        # Book the shield to the change whose spare cells the net joins
        set change tie_fail
        foreach iterm [$net getITerms] {
            set cell [plain [[$iterm getInst] getName]]
            foreach entry $used {
                if {[lindex $entry 2] eq $cell} {
                    set change [lindex $entry 0]
                }
            }
        }
        set shield [take_spare $change sg13g2_inv_1 [center $gate] "antenna shield on [plain $name]"]
        set tie [pin_net $shield A]
        attach $shield A $net
        if {[llength [loads $net]] > $max_fanout} {
            error "net [plain $name] drives [llength [loads $net]] loads with its antenna shield, over $max_fanout"
        }
        foreach changed [list $net $tie] {
            if {[$changed getWire] ne "NULL"} {
                odb::dbWire_destroy [$changed getWire]
            }
        }
        say "antenna shield: [$shield getName] on [plain $name] beside [plain $pin] ($change)"
    }
    count_spares
    global_route -end_incremental
    detailed_route {*}$route_args
    set violations 0
    if {[file isfile $reports/revb_drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/revb_drc.rpt]]]
    }
    set antennas [check_antennas -report_file $reports/revb_antennas.log]
    say "shield round $shield_round: router violations $violations, antenna violations $antennas"
}
if {$violations || $antennas} {
    write_db $reports/revb_failed.odb
}
if {$violations} {
    error "detailed route left $violations violations, see $reports/revb_drc.rpt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}
if {$antennas} {
    error "$antennas nets break antenna rules, see $reports/revb_antennas.log"
}

# Check that no instance was added, moved or resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed [plain $name]
    }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $cells_before]} {
    error "instances changed: [lrange $changed 0 9]\
        ([llength [$block getInsts]] instances, [dict size $cells_before] before)"
}
say "all [dict size $cells_before] instances unchanged"

# List every SRAM input net whose wire changed
set rerouted {}
dict for {name net} [sram_input_nets] {
    if {![dict exists $sram_wires_before $name] || [dict get $sram_wires_before $name] ne [wire_code $net]} {
        lappend rerouted [plain $name]
    }
}
set channel [open $reports/revb_sram_nets.txt w]
puts $channel "# SRAM input nets whose routed wire rev B changed, written by eco/revb.tcl"
foreach name [lsort -dictionary $rerouted] {
    puts $channel $name
    say "SRAM input net $name rerouted"
}
close $channel
say "[llength $rerouted] of [dict size $sram_wires_before] SRAM input nets rerouted, listed in $reports/revb_sram_nets.txt"

write_db $output
say "wrote $output"
