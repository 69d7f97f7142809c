# Routed database ECO round

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow [file dirname [file normalize [info script]]]

# Extract parasitics in a session of its own
# extract_parasitics drops the router's patches from the database that it runs on, so it never runs in the
# session that writes the repaired database.
if {[info exists ::env(ZSU_ECO_EXTRACT)]} {
    read_db $::env(ZSU_ECO_EXTRACT)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $::env(ZSU_ECO_SPEF)
    exit 0
}

set round $::env(ZSU_ECO_ROUND)
set base $::env(ZSU_ECO_BASE)
set work $::env(ZSU_ECO_WORK)
set sdc [expr {[info exists ::env(ZSU_SDC)] ? $::env(ZSU_SDC) : "constraints/zsu.sdc"}]
if {![info exists ::env(FILL_CELLS)]} {
    error "FILL_CELLS is not set"
}
set started [clock seconds]

proc zsu_eco_log {message} {
    puts [format "eco: %s (%d s)" $message [expr {[clock seconds] - $::started}]]
}

# Extract a database and read its parasitics at both corners
# The kit's rules are nominal. Capacitance is scaled by the spread of the kit's other rule sets (1.12 at
# the slow corner, 0.88 at the fast one), as sign-off extracts them.
proc zsu_eco_parasitics {odb stem} {
    set raw $stem.spef
    exec env ZSU_ECO_EXTRACT=$odb ZSU_ECO_SPEF=$raw openroad -no_init -no_splash -exit \
        -threads [ord::thread_count] $::flow/eco_round.tcl > ${stem}_extract.log 2>@ stderr
    if {![file isfile $raw]} {
        error "extraction of $odb wrote no SPEF, see ${stem}_extract.log"
    }
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $raw > ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
    file delete $raw
    zsu_eco_log "read parasitics of $odb"
}

# Report the SRAM input hold
# Rev B cannot add a cell, so the hold that this ECO leaves at the SRAM inputs is all that rev B has. The
# project's check holds them to 0.05 ns at every corner and mode. The ECO aims at sram_hold_target on its
# own extraction after the reroute, which leaves 0.02 ns for rev B's reroute (R30's rev B read 2 ps less
# than rev A at the worst pin). The slack is the least over both corners, with the test controls low and
# free. Each pin under the target is listed.
set sram_hold_target 0.07
proc zsu_eco_sram_hold {when} {
    set controls [get_ports {scan_en test_mode}]
    set pins {}
    foreach cell [get_cells -quiet *u_macro] {
        if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
        foreach pin [get_pins -quiet [get_full_name $cell]/* -filter "direction == input"] {
            if {![string match *_CLK [get_property $pin lib_pin_name]]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no SRAM input pin found"
    }
    set worst 1e30
    set short {}
    foreach mode {func scan} {
        if {$mode eq "func"} {
            set_case_analysis 0 $controls
        } else {
            unset_case_analysis $controls
        }
        foreach pin $pins {
            set slack [get_property $pin slack_min]
            if {![string is double -strict $slack] || abs($slack) >= 1e6} continue
            set worst [expr {min($worst, $slack)}]
            if {$slack < $::sram_hold_target} {
                dict set short [get_full_name $pin] [expr {[dict exists $short [get_full_name $pin]] ? min($slack, [dict get $short [get_full_name $pin]]) : $slack}]
            }
        }
    }
    unset_case_analysis $controls
    dict for {pin slack} $short {
        puts [format "eco: %-6s SRAM input %s hold %.3f ns, under %.2f ns" $when $pin $slack $::sram_hold_target]
    }
    puts [format "eco: %-6s SRAM input hold %.3f ns at worst over %d pins, %d under %.2f ns" $when $worst \
        [llength $pins] [dict size $short] $::sram_hold_target]
    return $worst
}

# Report slack, design rules and antennas
# Setup and hold are timed with the test controls held low, as in func mode. Hold is timed again with
# them free, as the flow's combined mode does, which covers the scan shift paths too. The result names
# each kind of check that fails, with the worst setup and hold slack.
proc zsu_eco_report {when} {
    set controls [get_ports {scan_en test_mode}]
    set result [dict create setup 1e30 hold 1e30]
    set_case_analysis 0 $controls
    foreach {check delay mode} {setup max func hold min func hold min scan} {
        if {$mode eq "scan"} {
            unset_case_analysis $controls
        }
        foreach corner {slow fast} {
            set wns [sta::worst_slack -$delay -corner $corner]
            set tns [sta::total_negative_slack -$delay -corner $corner]
            puts [format "eco: %-6s %-4s %-5s %-4s wns %7.3f ns  tns %9.3f ns" $when $corner $check $mode $wns $tns]
            dict set result $check [expr {min([dict get $result $check], $wns)}]
        }
    }
    dict set result sram [zsu_eco_sram_hold $when]
    dict set result slew [sta::max_slew_violation_count]
    dict set result capacitance [sta::max_capacitance_violation_count]
    puts "eco: $when slew violations [dict get $result slew], capacitance violations [dict get $result capacitance]"

    # Write the top setup paths and the design rule misses
    set_case_analysis 0 $controls
    sta::redirect_file_begin $::work/paths_$when.txt
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
    unset_case_analysis $controls

    dict set result antenna [check_antennas -report_file $::work/antennas_$when.log]
    puts "eco: $when antenna violations [dict get $result antenna]"
    return $result
}

# Load both corners
define_corners slow fast
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
dict for {corner view} $views {
    lassign $view cells suffix
    read_liberty -corner $corner $kit/lib/$cells.lib
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
        read_liberty -corner $corner $srams/${macro}_$suffix.lib
    }
}
read_db $base
source $flow/rc.tcl

# Time the fast corner's estimated wires for hold
# The fast corner serves hold alone here, and a net that the repair changes is timed on a placement
# estimate until the round is extracted. The signal fit in rc.tcl comes from the worst setup paths, and on
# R30's routed ECO round it put 1.22 times the extracted capacitance on the median net of 0.5 to 50 fF
# (fast corner, 46,950 nets). An estimate over the extraction reads hold as better than it is: R30's
# repair hung a hold buffer on load_depth_data[11], timed the flop's output net at 0.192 pF and the path to
# lane 1's depth macro 0 at B_DIN[11] at 0.08 ns or more, and the extraction after the reroute read
# 0.141 pF and +0.014 ns. The fast corner's estimate is scaled down by that median, so that a changed net
# is as likely to read fast as slow.
# The estimator keeps ohm and farad per metre, and set_wire_rc takes kohm and pF per um.
set eco_hold_wire_scale [expr {1.0 / 1.22}]
set eco_fast [sta::find_scene fast]
set_wire_rc -corner fast -signal -resistance [expr {[est::wire_signal_resistance $eco_fast] * 1e-9}] \
    -capacitance [expr {[est::wire_signal_capacitance $eco_fast] * 1e6 * $eco_hold_wire_scale}]
zsu_eco_log "read $base"

# Read the parasitics, then the constraints with the tree built
# The first step extracts the routed database. A round starts from the database of the best round so far,
# whose extraction is on disk already. The SDC asks for the registers' mean clock arrival, so the extracted
# wires are read ahead of it.
if {$round == 0} {
    zsu_eco_parasitics $base $work/round0
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ZSU_ECO_BASE_STEM)_$corner.spef
    }
    zsu_eco_log "read parasitics of $::env(ZSU_ECO_BASE_STEM)"
}
set ::env(ZSU_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Hold the rev B borrows to the reserve, less the margin kept for routing
# Their path delay group counts in the setup figures below, so a late borrow alone makes the ECO run.
source $flow/loop_reserve.tcl
set_max_delay 6.25 -to $zsu_borrow_pins
source $flow/tie_reserve.tcl
zsu_tie_budget

# Measure the bank leads on the extracted wires
# The clock tree stage sets the banks on estimated wires, and in R18 the routed wires added 0.07 ns to
# lane 0's bank 0, which then led its capture flops by 0.308 ns at the slow corner. A bank copy that leads
# by more than lead_limit gets one more delay buffer in front of it in the next round, unless its least
# lead would then fall below lead_floor. Arrivals are the latest of the two corners, which is the slow one.
source $flow/clock_procs.tcl
source $flow/macro_diodes.tcl
set lead_limit 0.28
set lead_floor 0.03
set lead_step 0.12
proc zsu_eco_leads {when} {
    set ::zsu_lead_trims {}
    set all {}
    foreach gate [zsu_bank_gates] {
        set leads [zsu_bank_leads $gate]
        if {[llength $leads] == 0} {
            error "no capture flop found below bank gate [$gate getName]"
        }
        lappend all {*}$leads
        set least [tcl::mathfunc::min {*}$leads]
        set most [tcl::mathfunc::max {*}$leads]
        if {$most <= $::lead_limit} continue
        set range [format "%.3f to %.3f ns" $least $most]
        if {$least - $::lead_step < $::lead_floor} {
            puts "eco: $when bank gate [$gate getName] leads $range, too close to zero for another delay buffer"
            continue
        }
        puts "eco: $when bank gate [$gate getName] leads $range, over $::lead_limit ns"
        lappend ::zsu_lead_trims $gate
    }
    if {[llength $all] == 0} {
        error "no bank gate found"
    }
    puts [format "eco: %-6s bank leads %.3f to %.3f ns (slow), %d bank gates to delay" $when \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $::zsu_lead_trims]]
    return [llength $::zsu_lead_trims]
}

# Rank a database by its failing checks
# The rank counts the kinds of check that fail, then takes the worst setup or hold slack. The driver keeps
# the round with the best rank.
proc zsu_eco_rank {when file} {
    set result [zsu_eco_report $when]
    dict set result lead [zsu_eco_leads $when]
    set failing {}
    foreach kind {setup hold} {
        if {[dict get $result $kind] < 0} {
            lappend failing $kind
        }
    }
    if {[dict get $result sram] < $::sram_hold_target} {
        lappend failing sram_hold
    }
    foreach kind {slew capacitance antenna lead} {
        if {[dict get $result $kind] > 0} {
            lappend failing $kind
        }
    }
    dict set result failing $failing
    dict set result worst [expr {min([dict get $result setup], [dict get $result hold])}]
    set channel [open $file w]
    puts $channel $result
    close $channel
    puts [format "eco: %-6s rank: %d failing checks {%s}, worst slack %.3f ns" $when [llength $failing] \
        [join $failing ", "] [dict get $result worst]]
}

# Rank the routed database and stop
if {$round == 0} {
    zsu_eco_rank round0 $work/round0.rank
    exit 0
}
zsu_eco_leads before

set block [ord::get_db_block]
set controls [get_ports {scan_en test_mode}]
set setup_margin [expr {[info exists ::env(ZSU_ECO_SETUP_MARGIN)] ? $::env(ZSU_ECO_SETUP_MARGIN) : 0.05}]

# Repair hold to 0.08 ns on the estimate
# The reroute after a round took 0.030 ns of hold at the SRAM inputs in R24 (+0.059 ns estimated, +0.029 ns
# extracted). A round whose extraction leaves an SRAM input under sram_hold_target ranks as failing, so
# that the next round repairs that pin on the extracted wires.
set hold_margin [expr {[info exists ::env(ZSU_ECO_HOLD_MARGIN)] ? $::env(ZSU_ECO_HOLD_MARGIN) : 0.08}]

# Record each cell's place and each net's pins
proc zsu_eco_cell {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc zsu_eco_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Find a pin's place in database units
# An SRAM's origin lies up to 400 um from its data pins, so the pin's own shapes are used where it has any.
proc zsu_eco_pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    }
    return [list $x $y]
}

# Run a repair, and keep out of the next try each net that stops it
# The incremental router's routes, loaded from the guides of the routed database, miss pins on some nets,
# and a repair that builds a buffer tree on one of them stops with RSZ-0074 (release run R14 on net11573,
# R13 round 5 on _18654_), mostly where a resize has moved a pin. The net and every cell on it are set
# dont_touch for the rest of the round, and the repair runs again, at most ten times. Cells that were
# dont_touch already stay so. The buffer removal ignores dont_touch there, so the setup repairs leave it out.
set ::zsu_eco_held {}
proc zsu_eco_repair {args} {
    set command [lindex $args 0]
    for {set try 1} {$try <= 10} {incr try} {
        utl::teeStringBegin
        set failed [catch {{*}$args} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {RSZ-0074\] .* for pin '([^']+)' and net '([^']+)'} $output -> pin name]} {
            error "$command stopped: $message"
        }
        set net [get_nets -quiet $name]
        if {$net eq "" || [dict exists $::zsu_eco_held $name]} {
            error "$command stopped again on $name at $pin: $message"
        }
        set cells {}
        foreach cell [get_cells -of_objects [get_pins -of_objects $net]] {
            if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
                lappend cells $cell
            }
        }
        set_dont_touch $net
        if {[llength $cells]} {
            set_dont_touch $cells
        }
        dict set ::zsu_eco_held $name [lmap cell $cells {get_full_name $cell}]
        zsu_eco_log "$command stopped on net $name (RSZ-0074), held with [llength $cells] cells and run again"
    }
    error "$command stopped ten times on RSZ-0074"
}

# Release the nets and cells held in a round
proc zsu_eco_release {} {
    dict for {name cells} $::zsu_eco_held {
        unset_dont_touch [get_nets $name]
        foreach cell $cells {
            unset_dont_touch [get_cells $cell]
        }
    }
    set ::zsu_eco_held {}
}

# Route with the flow's detailed route arguments
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_ARGS)] && $::env(DETAILED_ROUTE_ARGS) ne ""} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
} else {
    set iterations [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ? $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
    set route_args [list -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5]
}
set route_args [list -output_drc $work/eco_drc.rpt -output_maze $work/maze.log {*}$route_args]

# Hold the nets and cells that a dropped round changed
# A round that does not improve the rank is dropped, and the driver lists what it changed, so that this
# round has to find another repair. They are released ahead of the route, so that antenna repair can reach
# them.
set round_held {}
if {[file isfile $work/held.txt]} {
    set channel [open $work/held.txt]
    foreach name [split [read -nonewline $channel] \n] {
        set object [$block findNet $name]
        if {$object eq "NULL"} {
            set object [$block findInst $name]
        }
        if {$object ne "NULL" && ![$object isDoNotTouch]} {
            lappend round_held $object
        }
    }
    close $channel
}

# Open the routing for changes
# The incremental router records every net that the repair below changes. Unchanged nets keep their
# extracted wires. A net that the repair changes or makes is timed on a placement estimate of its own wire
# from then on, which the estimator gives once it is the parasitics source.
remove_fillers
source $flow/route_setup.tcl
global_route -start_incremental
est::set_parasitics_src placement

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [zsu_eco_cell $inst]
}
set pins_before {}
set wired_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [zsu_eco_pins $net]
        if {[$net getWire] ne "NULL"} {
            dict set wired_before [$net getName] 1
        }
    }
}

# Delay the bank copies that lead by too much
foreach gate $::zsu_lead_trims {
    zsu_delay_chain eco_round${round}_bank [list [$gate findITerm CLK]] 1
}

# Add diodes where the routed wires break antenna rules
# A 30% ratio margin leaves room for the new detailed routes, which differ from the global ones.
set rule_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {[check_antennas]} {
    repair_antennas -ratio_margin 30
}
foreach object $round_held {
    $object setDoNotTouch 1
}
puts "eco: round $round holds [llength $round_held] nets and cells that a dropped round changed"

# Repair slew and capacitance ahead of any resize
# A resized cell can move its pins out of the global route cells of their nets, and repair_design,
# which builds a tree on every net, then stops with RSZ-0074 (R13 round 5, and the release run R14
# after the setup repair). It is skipped in a round that starts with no slew or capacitance miss.
# The rev B hook drivers are released from dont_touch for it, as before detailed routing (RSZ-3006).
if {$rule_misses} {
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]] && [lsearch -exact $round_held $inst] < 0} {
            $inst setDoNotTouch 0
            lappend kept $inst
        }
    }
    zsu_eco_repair repair_design -max_wire_length 1000 -slew_margin 10 -cap_margin 10 -verbose
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
}

# Repair setup
set_case_analysis 0 $controls
if {[sta::worst_slack -max -corner slow] < 0} {
    zsu_eco_repair repair_timing -setup -setup_margin $setup_margin -max_passes 200 -skip_buffer_removal -verbose
}
unset_case_analysis $controls

# Split the nets that are still over a slew or capacitance limit
# On a routed net repair_design only resizes (RSZ-0075). Each net still over a limit gets a sg13g2_buf_4
# at the centre of its loads farther from the driver than the median, which then drive from it. A net with
# one load gets the buffer halfway along. Buffers put at the driver instead stacked up over the rounds of
# one run into a chain at one spot, each stage wiring out to the same distant loads.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set misses [sta::redirect_string_end]
set rule_nets {}
foreach line [split $misses \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            dict set rule_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach name [dict keys $rule_nets] {
    set net [get_nets $name]
    if {[dict exists $::zsu_eco_held $name] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
        puts "eco: $name is held, left as it is"
        continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        puts "eco: $name has [llength $drivers] drivers, left as it is"
        continue
    }
    lassign [zsu_eco_pin_xy $drivers] x0 y0
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [zsu_eco_pin_xy $pin] x y
        lappend loads [list $pin $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
    }
    set loads [lsort -real -index 3 $loads]
    if {[llength $loads] == 1} {
        lassign [lindex $loads 0] pin x y
        set far $loads
        set x [expr {($x + $x0) / 2}]
        set y [expr {($y + $y0) / 2}]
    } else {
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap load $far {lindex $load 0}] \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name eco_round${round}_split[incr split] -net_name eco_round${round}_split${split}_net
    puts [format "eco: %s split, %d of %d loads behind a buffer at (%.0f, %.0f)" $name [llength $far] \
        [llength $loads] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
zsu_eco_log "round $round: $split nets over a slew or capacitance limit split"
set_case_analysis 0 $controls
if {[sta::worst_slack -max] < $setup_margin} {
    zsu_eco_repair repair_timing -setup -setup_margin $setup_margin -max_passes 200 -skip_buffer_removal -verbose
}
unset_case_analysis $controls
zsu_eco_repair repair_timing -hold -hold_margin $hold_margin -verbose
zsu_eco_release
foreach object $round_held {
    $object setDoNotTouch 0
}
set_case_analysis 0 $controls
puts [format "eco: round %d repaired, estimated setup %.3f ns, hold %.3f ns (fast)" $round \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
unset_case_analysis $controls
zsu_eco_log "round $round repaired timing"

# Put a diode beside each macro input and each gate on a macro output that the repairs left without one
# A buffer in front of a macro input leaves the old diode on the buffer's input net.
zsu_macro_diodes eco_round$round

# Legalize new and resized cells around the unchanged ones
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [zsu_eco_cell $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
zsu_macro_diode_report

# Remove the wires of every net whose pins changed or moved
# The resizer itself drops the wires of a net whose pins it changes (a new buffer's input net, a swapped
# pin), so such a net is counted as changed whether or not a wire is left to remove.
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [zsu_eco_cell $inst]} {
        dict set moved $name 1
    }
}
set changed_nets {}
set new_nets 0
set removed 0
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [zsu_eco_pins $net]
    if {![dict exists $pins_before $name]} {
        incr new_nets
        continue
    }
    set changed [expr {[dict get $pins_before $name] ne $pins}]
    foreach pin $pins {
        if {$changed} break
        set changed [dict exists $moved [lindex [split $pin /] 0]]
    }
    if {!$changed} continue
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    } elseif {[dict exists $wired_before $name]} {
        incr dropped
    }
}
puts [format "eco: round %d: %d cells new or moved, %d nets changed (wires of %d removed here, %d dropped in the repair), %d new nets" \
    $round [dict size $moved] [llength $changed_nets] $removed $dropped $new_nets]

# List what the round changed
# Cells and nets that the round made do not exist in its base, so only those that do are listed.
set listed $changed_nets
foreach name [dict keys $moved] {
    if {[dict exists $cells_before $name]} {
        lappend listed $name
    }
}
set channel [open $work/round$round.changed w]
puts $channel [join [lsort $listed] \n]
close $channel

# Route the changed nets
global_route -end_incremental
detailed_route {*}$route_args
zsu_eco_log "round $round detailed route done"

# Repeat antenna repair on rerouted nets
# Long nets can take a new path that breaks the rules again, and each repair costs another detailed route.
# Antennas left after two repairs count against the round's rank.
set antenna_round 0
while {[check_antennas] && $antenna_round < 2} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
    incr antenna_round
    zsu_eco_log "round $round antenna round $antenna_round routed"
}

# Stop on routing violations or open nets
set violations 0
if {[file isfile $work/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $work/eco_drc.rpt]]]
}
puts "eco: round $round router violations $violations"
if {$violations} {
    error "detailed route left $violations violations, see $work/eco_drc.rpt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# Fill the rows again and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
source $flow/check_supplies.tcl
write_db $work/round$round.odb
zsu_eco_log "wrote $work/round$round.odb"

# Rank the written database on its own extraction
zsu_eco_parasitics $work/round$round.odb $work/round$round
zsu_tie_budget
zsu_eco_rank round$round $work/round$round.rank
