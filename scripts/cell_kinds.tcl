# Cell kinds by name

# Roles of the clock cells by the prefix that their flow step gives them
set clock_roles {
    clkbuf tree
    clkload balance
    delaybuf tree
    clksplit tree
    clkdelay balance
    bankdelay balance
    clktrunk trunk
    clktap trunk
}

proc clock_role {name} {
    if {[regexp "^([join [dict keys $::clock_roles] |])" $name -> prefix]} {
        return [dict get $::clock_roles $prefix]
    }
    return ""
}

# Sort one instance by its master and the name that its flow step gave it
proc kind_of {name master} {
    set type [$master getType]
    if {[$master isBlock]} { return macro }
    if {$type eq "CORE_SPACER" || [string match FILLER_* $name]} { return fill }
    if {$type eq "CORE_ANTENNACELL" || [string match ANTENNA_* $name]} { return antenna }
    if {[string match spare_* $name]} { return spares }
    if {[string match sg13g2_tie* [$master getName]]} { return tie }
    if {[clock_role $name] ne ""} { return clock }
    if {[regexp {_channel\d_(west|east)(_\d+)?$} $name] && [string match sg13g2_*lgcp_* [$master getName]]} { return clock }
    if {[regexp {^hold\d+$} $name]} { return hold }
    if {[regexp {^(fanout|wire|load_slew|max_cap|max_length|rebuffer|split|clone|evaluator_fanout)\d+$} $name]} { return repair }
    if {[regexp {^eco_round\d+_drive\d+$} $name]} { return repair }
    if {[regexp {^(input|output)\d+$} $name]} { return ports }
    if {[regexp {^scan_(in|out)_buffer\d+$} $name]} { return scan }
    if {[regexp {^_\d+_$} $name] || [string match {*$*} $name] || [string match *.* $name]} { return logic }
    return ""
}

proc area_of {master} {
    set dbu [[$master getLib] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sort one instance into its power group
# The fanout copies of clock buffers made at the clock tree stage keep their original's name with _copyN
# added, so that a copy of a tap buffer would otherwise count as trunk.
proc group_of {name master} {
    set kind [kind_of $name $master]
    switch -- $kind {
        macro { return sram }
        tie { return ties }
        fill - antenna - spares - hold - repair - ports { return $kind }
    }
    set cell [$master getName]
    if {[regexp {_copy\d+$} $name] && [string match sg13g2_buf_* $cell] && [clock_role $name] ne ""} {
        return tree
    }
    set role [clock_role $name]
    if {$role ne ""} { return $role }
    if {[string match sg13g2_*lgcp_* $cell]} { return gates }
    if {[string match sg13g2_*df* $cell]} { return flops }
    if {[regexp {^sg13g2_(buf|inv)_\d+$} $cell]} { return buffers }
    return logic
}

set power_groups {
    trunk "clock trunk (clktrunk, clktap)"
    tree "clock tree below the taps"
    balance "balance delays and dummy loads"
    gates "clock gates and their clones"
    flops "flip-flops outside the spare groups"
    sram "SRAM macros"
    spares "spare groups"
    ties "tie cells outside the spare groups"
    hold "hold buffers"
    repair "repair buffers"
    ports "port buffers"
    buffers "other buffers and inverters"
    logic "other logic"
    antenna "antenna diodes"
    fill "fill cells"
}

# Find the clock port above a clock cell or sink
proc clock_source {inst} {
    for {set step 0} {$step < 200} {incr step} {
        foreach pin {CLK A_CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "no port"
        }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "no port"
        }
        set inst [$driver getInst]
    }
    return "no port"
}

# Write a report's text to its file, where one is given
proc write_report {report text} {
    if {$report eq ""} {
        return 0
    }
    file mkdir [file dirname $report]
    set file [open $report w]
    puts $file $text
    close $file
    return 1
}
