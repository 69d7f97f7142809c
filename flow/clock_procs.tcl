# Clock tree procedures

# Put a chain of delay buffers in front of some clock pins of one net
# The last stage is a sg13g2_buf_4 where it drives several flops, to keep their clock slew short.
proc zsu_delay_chain {prefix inputs stages} {
    set block [ord::get_db_block]
    set upstream [[lindex $inputs 0] getNet]
    lassign [[[lindex $inputs 0] getInst] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set size [expr {$stage == $stages - 1 && [llength $inputs] > 1 ? 4 : 2}]
        set master [[ord::get_db] findMaster sg13g2_buf_$size]
        set name ${prefix}_[incr ::zsu_delay_count]
        set buffer [odb::dbInst_create $block $master $name]
        set next [odb::dbNet_create $block ${name}_net]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set upstream $next
    }
    foreach iterm $inputs {
        $iterm disconnect
        $iterm connect $upstream
    }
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
                } elseif {[string match sg13g2_buf_* $master] && [[$cell findITerm X] getNet] ne "NULL"} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Find the macro clock pins below a bank gate, through the buffers of its tree
proc zsu_macro_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[[$cell getMaster] isBlock]} {
                    lappend pins $iterm
                } elseif {[string match sg13g2_buf_* [[$cell getMaster] getName]]
                          && [[$cell findITerm X] getNet] ne "NULL"} {
                    lappend next [[$cell findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $pins
}

proc zsu_arrival {name {property arrival_max_rise}} {
    return [get_property [get_pins $name] $property]
}

# Measure the lead of each macro clock pin of one bank gate
proc zsu_bank_leads {gate {property arrival_max_rise}} {
    set leads {}
    foreach pin [zsu_macro_pins $gate] {
        set macro [$pin getInst]
        set flops [zsu_capture_flops $macro]
        if {[llength $flops] == 0} continue
        set sum 0.0
        foreach flop $flops {
            set sum [expr {$sum + [zsu_arrival $flop $property]}]
        }
        lappend leads [expr {$sum / [llength $flops] -
            [zsu_arrival [$macro getName]/[[$pin getMTerm] getName] $property]}]
    }
    return $leads
}

# Find the bank gates by the macros below them
proc zsu_bank_gates {} {
    set gates {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_*lgcp_* [[$gate getMaster] getName]] && [llength [zsu_macro_pins $gate]]} {
            lappend gates $gate
        }
    }
    return $gates
}
