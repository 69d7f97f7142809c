# Clock-path slew against the SDC's limit

source [file join [file dirname [info script]] common.tcl]
set check::name clock_slew
set sdc [check::env_or ZSU_SDC constraints/zsu.sdc]

# Decide from the SDC text whether a clock-path limit is set at all
if {![info exists ::env(ZSU_CORNER)]} {
    check::need_file $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set limited 0
    foreach line [split [string map {"\\\n" " "} $text] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            set limited 1
        }
    }
    if {!$limited} {
        check::say "note: $sdc sets no set_max_transition -clock_path, so there is no clock-path slew limit to measure"
        check::say "PASS (no clock-path limit in $sdc)"
        exit 0
    }
    check::say "$sdc limits clock-path slew, so every corner and mode is measured"
    check::need_file [check::env_or ZSU_ODB build/zsu/final.odb]
    set sessions {}
    foreach corner {slow typ fast} {
        foreach mode {func shift} {
            lappend sessions [list ZSU_CORNER $corner ZSU_SLEW_MODE $mode]
        }
    }
    check::each_session [info script] $sessions
}

# Load one corner
set corner $::env(ZSU_CORNER)
set mode $::env(ZSU_SLEW_MODE)
check::read_corner $corner
check::read_layout [check::env_or ZSU_ODB build/zsu/final.odb]
set note [check::read_parasitics [check::env_or ZSU_SPEF_STEM build/zsu/final.spef_]$corner]

# Record each clock-path limit as the SDC sets it
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global limits
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-}]
        lassign $words value objects
        foreach clock [get_clocks -quiet $objects] {
            set name [get_name $clock]
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}
check::read_constraints $mode $sdc
if {[dict size $limits] == 0} {
    check::say "note: no clock-path limit applies in $mode mode"
    check::say "PASS (no limit in $mode mode)"
    exit 0
}

# Walk each limited clock's tree from its source through every cell up to the register and macro pins
proc is_sink {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]}]
}

set worst_slew 0.0
set worst_pin ""
set over 0
set measured 0
dict for {clock limit} $limits {
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        set term [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$term eq "NULL"} {
            check::fail "clock $clock has no port source"
        }
        lappend nets [$term getNet]
    }
    set seen {}
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} continue
            lappend pins $pin
            if {![$iterm isInputSignal] || [is_sink [$inst getMaster]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set clock_worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        incr measured
        if {$slew > $clock_worst} {
            set clock_worst $slew
        }
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
            if {$over <= 10} {
                check::say [format "%s slew %.3f ns over %.3f ns at %s" $clock $slew $limit [get_full_name $pin]]
            }
        }
    }
    check::say [format "%s: %d clock-tree pins, worst slew %.3f ns, limit %.3f ns" $clock [llength $pins] \
        $clock_worst $limit]
}
if {$measured == 0} {
    check::fail "no clock-tree pin found"
}

set figure [format "worst %.3f ns at %s, %d of %d pins over%s" $worst_slew $worst_pin $over $measured \
    [expr {$note eq "" ? "" : ", estimated"}]]
if {$over} {
    check::fail $figure
}
check::say "PASS ($figure)"
