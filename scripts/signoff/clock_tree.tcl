# Core clock insertion delay, skew and bank lead

source [file join [file dirname [info script]] common.tcl]
set check::name clock_tree

# Run one session for each corner
if {![info exists ::env(ZSU_CORNER)]} {
    check::need_file [check::env_or ZSU_ODB build/zsu/final.odb]
    check::each_session [info script] {{ZSU_CORNER slow} {ZSU_CORNER typ} {ZSU_CORNER fast}}
}

set max_insertion 3.0
set max_skew 0.6
set max_lead 0.3

# Load one corner
set corner $::env(ZSU_CORNER)
check::read_corner $corner
check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
set note [check::read_parasitics [check::env_or ZSU_SPEF_STEM build/zsu/final.spef_]$corner]
check::read_constraints func

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        check::fail "[get_full_name $pin] has no core_clk arrival"
    }
    return $time
}

proc is_flop {master} {
    return [regexp {^sg13g2_s?df} [$master getName]]
}

# Collect the sinks: the macros' clock pins, then register clock pins with spare flops apart
# The SRAM views declare their clock pins as register clocks too, so the macros are taken out first.
set times [dict create flops {} spares {} macros {}]
set pin_time {}
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    foreach port {A_CLK B_CLK} {
        set pin [get_pins [$inst getName]/$port]
        set name [get_full_name $pin]
        set time [arrival $pin]
        dict set pin_time $name $time
        dict lappend times macros [list $time $name]
    }
}
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[dict exists $pin_time $name]} continue
    set time [arrival $pin]
    dict set pin_time $name $time
    set class [expr {[string match spare_* $name] ? "spares" : "flops"}]
    dict lappend times $class [list $time $name]
}
if {[llength $macros] != 12} {
    check::fail "[llength $macros] macros in the database, not 12"
}
if {[llength [dict get $times flops]] == 0} {
    check::fail "no register clock pin on core_clk"
}

# Report each class
set all {}
foreach class {flops spares macros} {
    set sinks [lsort -real -index 0 [dict get $times $class]]
    if {[llength $sinks] == 0} {
        check::say "$class: none (spare flops are found by the instance prefix spare_)"
        continue
    }
    lappend all {*}$sinks
    lassign [lindex $sinks 0] earliest first
    lassign [lindex $sinks end] latest last
    check::say [format "%-6s %5d sinks, insertion %.3f ns (%s) to %.3f ns (%s)" \
        $class [llength $sinks] $earliest $first $latest $last]
}
set all [lsort -real -index 0 $all]
set insertion [lindex $all end 0]
set skew [expr {$insertion - [lindex $all 0 0]}]
check::say [format "all    %5d sinks, insertion %.3f ns, skew %.3f ns" [llength $all] $insertion $skew]

# Find each macro's capture flops
# Capture flops take DOUT directly, so the search follows DOUT nets through buffers only.
proc capture_flops {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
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
                set master [$cell getMaster]
                if {[is_flop $master] && [[$load getMTerm] getName] eq "D"} {
                    dict set found [get_full_name [get_pins [$cell getName]/CLK]] 1
                } elseif {[string match sg13g2_buf_* [$master getName]]} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Measure the bank lead: capture flops' mean arrival minus each macro clock pin's arrival
set leads {}
foreach inst $macros {
    set flops [capture_flops $inst]
    if {[llength $flops] == 0} {
        check::fail "no capture flop found on [$inst getName]/A_DOUT"
    }
    set sum 0.0
    foreach flop $flops {
        if {![dict exists $pin_time $flop]} {
            check::fail "capture flop $flop is not a core_clk register"
        }
        set sum [expr {$sum + [dict get $pin_time $flop]}]
    }
    set mean [expr {$sum / [llength $flops]}]
    foreach port {A_CLK B_CLK} {
        set name [get_full_name [get_pins [$inst getName]/$port]]
        set lead [expr {$mean - [dict get $pin_time $name]}]
        lappend leads [list $lead $name [llength $flops]]
    }
}
set leads [lsort -real -index 0 $leads]
lassign [lindex $leads 0] least least_pin least_count
lassign [lindex $leads end] most most_pin most_count
check::say [format "bank lead %.3f ns (%s, %d capture flops) to %.3f ns (%s, %d capture flops)" \
    $least $least_pin $least_count $most $most_pin $most_count]

# Judge
set failures {}
if {$insertion > $max_insertion} {
    lappend failures [format "insertion %.3f ns over %.1f" $insertion $max_insertion]
    foreach sink [lrange [lreverse $all] 0 4] {
        check::say [format "late sink %.3f ns %s" {*}$sink]
    }
}
if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns over %.1f" $skew $max_skew]
}
if {$least < 0.0 || $most > $max_lead} {
    lappend failures [format "bank lead outside 0 to %.1f ns" $max_lead]
    foreach lead $leads {
        lassign $lead value pin
        if {$value < 0.0 || $value > $max_lead} {
            check::say [format "lead %.3f ns at %s" $value $pin]
        }
    }
}
if {$note ne ""} {
    check::say "note: figures rest on estimated parasitics"
}
set figure [format "insertion %.3f ns, skew %.3f ns, lead %.3f to %.3f ns%s" $insertion $skew $least $most \
    [expr {$note eq "" ? "" : ", estimated"}]]
if {[llength $failures]} {
    check::fail "$figure: [join $failures {, }]"
}
check::say "PASS ($figure)"
