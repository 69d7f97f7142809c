# Estimated against extracted parasitics

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set root [file dirname [file dirname [file normalize [info script]]]]
set odb $::env(ZSU_RC_ODB)
set work $::env(ZSU_RC_WORK)
set threads [expr {[info exists ::env(ZSU_RC_THREADS)] ? $::env(ZSU_RC_THREADS) : 4}]
file mkdir $work

# Run each source of parasitics in a session of its own
# extract_parasitics changes the database that it runs on, and a global route stays in the session, so
# every source gets a fresh read of the database. The extraction comes first, since its worst endpoints
# are the ones that every other source times.
if {![info exists ::env(ZSU_RC_STEP)]} {
    set steps {extract extracted extracted_nominal extracted_ground global_stock global_scaled placement_stock
        global_calibrated placement_calibrated}
    if {[info exists ::env(ZSU_RC_STEPS)]} {
        set steps $::env(ZSU_RC_STEPS)
    }
    foreach step $steps {
        puts "rc: $step on $odb"
        set started [clock seconds]
        exec env ZSU_RC_STEP=$step openroad -no_init -no_splash -exit -threads $threads [info script] \
            > $work/$step.log 2>@ stderr
        puts "rc: $step done in [expr {[clock seconds] - $started}] s, log $work/$step.log"
    }
    puts "rc: summary"
    exec python3 $root/scripts/rc_compare.py $work >@ stdout 2>@ stderr
    exit 0
}
set step $::env(ZSU_RC_STEP)

# Extract with the sign-off rules
# The kit's rules are nominal, and the timing steps below scale the capacitance per corner.
if {$step eq "extract"} {
    read_db $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $work/routed.spef
    exit 0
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
read_db $odb
puts "rc: $step, read $odb"

# Pick the wire model of this step
# The scaled steps multiply the capacitance unit of the extracted file, as the routed ECO does. The
# nominal steps leave it at 1, and the ground step also drops the coupling capacitance, which read_spef
# otherwise grounds at full value. global_scaled is the kit's model with the slow corner's 1.12 alone.
set calibrated [expr {[info exists ::env(ZSU_RC_FILE)] ? $::env(ZSU_RC_FILE) : "$root/flow/rc.tcl"}]
switch $step {
    extracted - extracted_nominal - extracted_ground {
        set scales [expr {$step eq "extracted" ? {slow 1.12 fast 0.88} : {slow 1 fast 1}}]
        set coupling [expr {$step eq "extracted_ground" ? 0.0 : 1.0}]
        dict for {corner scale} $scales {
            exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $work/routed.spef > $work/routed_$corner.spef
            read_spef -corner $corner -coupling_reduction_factor $coupling $work/routed_$corner.spef
            file delete $work/routed_$corner.spef
        }
    }
    global_stock - global_scaled - global_calibrated {
        source [expr {$step eq "global_calibrated" ? $calibrated : "$kit/setRC.tcl"}]

        # Scale the kit's capacitance at the slow corner alone
        # The estimator returns F/m and ohm/m, and set_layer_rc takes pF/um and kohm/um.
        if {$step eq "global_scaled"} {
            set slow [sta::find_scene slow]
            foreach name {Metal2 Metal3 Metal4 Metal5} {
                set layer [[ord::get_db_tech] findLayer $name]
                set_layer_rc -corner slow -layer $name \
                    -capacitance [expr {[est::layer_capacitance $layer $slow] * 1e6 * 1.12}] \
                    -resistance [expr {[est::layer_resistance $layer $slow] * 1e-9}]
            }
        }

        source $root/flow/route_setup.tcl
        global_route -congestion_iterations 30
        estimate_parasitics -global_routing
    }
    placement_stock - placement_calibrated {
        source [expr {$step eq "placement_calibrated" ? $calibrated : "$kit/setRC.tcl"}]
        estimate_parasitics -placement
    }
    default {
        error "unknown step $step"
    }
}

# Read the constraints in func mode with the tree built
# The SDC takes the registers' mean clock arrival, so the wires come first.
set ::env(ZSU_MODE) func
set ::clock_tree_built 1
read_sdc $root/constraints/zsu.sdc
set_propagated_clock [all_clocks]
puts [format "rc: %s worst setup %.3f ns (slow), worst hold %.3f ns (fast)" $step [sta::worst_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Pick the worst core_clk endpoints on the extracted wires
set count [expr {[info exists ::env(ZSU_RC_ENDPOINTS)] ? $::env(ZSU_RC_ENDPOINTS) : 300}]
set endpoint_file $work/endpoints.txt
if {$step eq "extracted"} {
    set stream [open $endpoint_file w]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -path_group core_clk \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        # Take the pin ahead of the first data pin as the startpoint
        # The path's pins run from the endpoint back through the launch clock tree to the clock port.
        set pins [lreverse [[$path_end path] pins]]
        set start [lindex $pins 0]
        foreach pin $pins {
            if {![sta::is_clock $pin]} break
            set start $pin
        }
        puts $stream "[get_full_name [lindex $pins end]] [get_full_name $start]"
    }
    close $stream
}
if {![file isfile $endpoint_file]} {
    error "no $endpoint_file; run the extracted step first"
}

# Time each endpoint and its extracted worst path
# The first report gives the endpoint's worst path under this step's wires, the second the path from
# the startpoint that was worst on the extracted wires, so that the same stages can be compared.
set stream [open $endpoint_file]
set endpoints [split [string trim [read $stream]] \n]
close $stream
set fields {input_pin slew capacitance fanout net}
sta::redirect_file_begin $work/paths_$step.txt
foreach line $endpoints {
    lassign $line endpoint startpoint
    puts "rc-endpoint $endpoint"
    set to [get_pins -quiet $endpoint]
    if {$to eq ""} {
        set to [get_ports $endpoint]
    }
    set from [get_pins -quiet $startpoint]
    if {$from eq ""} {
        set from [get_ports $startpoint]
    }
    report_checks -path_delay max -scenes slow -to $to -fields $fields -digits 4
    puts "rc-same $endpoint"
    report_checks -path_delay max -scenes slow -from $from -to $to -fields $fields -digits 4
}

# Time the named paths from their patterns
# A question mark stands for each bus bracket, which the patterns of get_pins would otherwise read.
set named {
    loop_decrement gen_lane?0?.u_lane.mode_4?2?*/CLK gen_lane?0?.u_lane.decrement_5?2?*/D
    loop_increment gen_lane?0?.u_lane.mode_4?2?*/CLK gen_lane?0?.u_lane.increment_5?2?*/D
    plane_evaluator gen_lane?0?.u_lane.u_plane1.gen_sample?0?.x_digit_q?1?*/CLK
        gen_lane?0?.u_lane.u_plane1.gen_sample?0?.block_sum_q?5?*/D
}
if {[info exists ::env(ZSU_RC_NAMED)]} {
    set named $::env(ZSU_RC_NAMED)
}
foreach {name from to} $named {
    puts "rc-named $name"
    report_checks -path_delay max -scenes slow -from [get_pins $from] -to [get_pins $to] -fields $fields -digits 4
}
sta::redirect_file_end
puts "rc: $step timed [llength $endpoints] endpoints and [expr {[llength $named] / 3}] named paths"

# Write the wire capacitance, resistance and layer lengths of every net
# Lengths come from the detailed route on extracted steps and from the global route on global steps.
# Pin boxes give each net's half perimeter.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    lappend layers [$layer getName]
}
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set stream [open $work/nets_$step.csv w]
puts $stream "net,type,pins,hpwl_um,pin_cap_ff,wire_cap_slow_ff,wire_cap_fast_ff,wire_res_ohm,[join $layers ,]"
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial]} continue
    set type [string tolower [$db_net getSigType]]
    if {$type ni {signal clock}} continue
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$db_net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set hpwl 0.0
    if {[llength $xs] > 1} {
        set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    }
    set lengths {}
    if {[string match global_* $step]} {
        set lengths [grt::route_layer_lengths $db_net]
    } elseif {[string match extracted* $step] && [$db_net getWire] ne "NULL"} {
        set lengths [drt::route_layer_lengths [$db_net getWire]]
    }
    set row {}
    foreach length $lengths layer [$tech getLayers] {
        if {$length eq ""} {
            set length 0
        }
        lappend row [expr {[$layer getType] eq "ROUTING" ? double($length) / $dbu : $length}]
    }
    if {[llength $lengths] == 0} {
        set row [lrepeat [llength $layers] 0]
    }
    puts $stream [format "%s,%s,%d,%.3f,%.5f,%.5f,%.5f,%.3f,%s" [get_full_name $net] $type \
        [expr {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]]}] $hpwl \
        [expr {[$net pin_capacitance $slow max] * 1e15}] [expr {[$net wire_capacitance $slow max] * 1e15}] \
        [expr {[$net wire_capacitance $fast max] * 1e15}] [rsz::sum_parasitic_network_resist $net] [join $row ,]]
}
close $stream
puts "rc: $step wrote $work/nets_$step.csv"
