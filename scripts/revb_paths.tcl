# Rev B path timing

source [file join [file dirname [info script]] signoff common.tcl]
set check::name revb_paths

set reserve 1.2

# Load one layout at the slow corner with its extracted parasitics
check::read_corner slow
check::read_layout [check::env_or ZSU_ODB build/zsu_revb/final.odb]
check::read_parasitics [check::env_or ZSU_SPEF build/zsu_revb/final.spef_slow] 1
check::read_constraints func [check::env_or ZSU_SDC constraints/zsu.sdc]

proc slack_of {path} {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        return ""
    }
    return $slack
}

# Time the given endpoints on rev A, when called for it
# The worst setup slack of each pin goes to the file named by ZSU_PATHS_ANSWER.
if {[info exists ::env(ZSU_PATHS_ENDPOINTS)]} {
    set answer [open $::env(ZSU_PATHS_ANSWER) w]
    foreach name [split [string trim [exec cat $::env(ZSU_PATHS_ENDPOINTS)]] "\n"] {
        set pin [get_pins -quiet $name]
        set slack ""
        if {[llength $pin]} {
            set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1]
            if {[llength $paths]} {
                set slack [slack_of [lindex $paths 0]]
            }
        }
        puts $answer [list $name $slack]
    }
    close $answer
    exit 0
}

# Find the used spare cells
# A gate is used once an input leaves its tie cell or its output drives a load; a flop once its D input
# leaves its tie cell. Gates that read a revb_count_zero net belong to the zero stop, the rest to the tie option.
set block [ord::get_db_block]
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}
set cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[^_]+_(.+)$} [$inst getName] -> role] || [string match low* $role] || $role eq "high"} continue
    set flop [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
    set used 0
    set change tie_fail
    set output ""
    set drives 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set output $pin
            if {$net ne "NULL"} {
                set drives [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
            }
        }
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        if {[regexp {revb_count_zero} [$net getName]]} {
            set change zero_stop
        }
        if {$flop && $pin eq "D" && ![tied $net]} {
            set used 1
        }
        if {!$flop && [$iterm isInputSignal] && ![tied $net]} {
            set used 1
        }
    }
    if {$used} {
        lappend cells [list $change [$inst getName] $flop $output $drives]
    }
}
check::say "[llength $cells] used spare cells"
if {[llength $cells] == 0} {
    check::fail "no used spare cell in the layout"
}

# Find the worst setup path through each gate, and into each flop
# A gate whose output drives nothing is an antenna shield, a load on its net only, and has no path.
set results {}
set shields {}
foreach cell $cells {
    lassign $cell change name flop output drives
    if {!$flop && !$drives} {
        lappend shields $name
        check::say "$name ($change) drives nothing, so it is timed only as a load"
        continue
    }
    if {$flop} {
        set paths [find_timing_paths -to [get_pins $name/D] -path_delay max -group_path_count 1]
    } else {
        set paths [find_timing_paths -through [get_pins $name/$output] -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0 || [slack_of [lindex $paths 0]] eq ""} {
        check::fail "no timed path through $name"
    }
    set path [lindex $paths 0]
    lappend results [list $change $name [slack_of $path] [get_full_name [get_property $path endpoint]]]
}

# Time the same endpoints on rev A in a session of its own
set work [file dirname [check::env_or ZSU_REPORT build/zsu_revb/revb_paths.txt]]
file mkdir $work
set question $work/revb_paths_endpoints.txt
set answer $work/revb_paths_reva.txt
set file [open $question w]
puts $file [join [lsort -unique [lmap result $results {lindex $result 3}]] "\n"]
close $file
check::say "timing [llength [lsort -unique [lmap result $results {lindex $result 3}]]] endpoints on rev A"
exec env ZSU_ODB=$::env(ZSU_REVA_ODB) ZSU_SPEF=$::env(ZSU_REVA_SPEF) ZSU_PATHS_ENDPOINTS=$question \
    ZSU_PATHS_ANSWER=$answer openroad -no_init -no_splash -exit -threads [ord::thread_count] [info script] \
    > $work/revb_paths_reva.log 2>@ stderr
set reva {}
foreach line [split [string trim [exec cat $answer]] "\n"] {
    dict set reva {*}$line
}

# Report each cell and each change
set report [open [check::env_or ZSU_REPORT build/zsu_revb/revb_paths.txt] w]
puts $report [format "%-10s %-18s %9s %9s %9s  %s" change cell "rev B ns" "rev A ns" "used ns" endpoint]
set failing 0
set summary {}
foreach result [lsort -index 2 -real $results] {
    lassign $result change name slack endpoint
    set before [expr {[dict exists $reva $endpoint] ? [dict get $reva $endpoint] : ""}]
    if {$before eq ""} {
        set used_text "new"
        set before_text "-"
    } else {
        set used [expr {$before - $slack}]
        set used_text [format %.3f $used]
        set before_text [format %.3f $before]
        if {![dict exists $summary $change most] || $used > [dict get $summary $change most]} {
            dict set summary $change most $used
        }
    }
    if {![dict exists $summary $change worst] || $slack < [dict get $summary $change worst]} {
        dict set summary $change worst $slack
        dict set summary $change endpoint $endpoint
        dict set summary $change cell $name
        dict set summary $change used $used_text
    }
    if {$slack < 0} {
        incr failing
    }
    puts $report [format "%-10s %-18s %9.3f %9s %9s  %s" $change $name $slack $before_text $used_text $endpoint]
}
foreach name $shields {
    puts $report [format "%-10s %-18s %9s %9s %9s  %s" "" $name - - - "load only (antenna shield)"]
}
puts $report ""
set figures {}
dict for {change figures_of} $summary {
    set most [expr {[dict exists $figures_of most] ? [dict get $figures_of most] : 0.0}]
    set line [format "%s: worst setup slack %.3f ns at %s (through %s), %s ns less than rev A there" \
        $change [dict get $figures_of worst] [dict get $figures_of endpoint] [dict get $figures_of cell] \
        [dict get $figures_of used]]
    append line [format "; at most %.3f ns less at any endpoint, against the %.1f ns reserve" $most $reserve]
    puts $report $line
    check::say $line
    lappend figures [format "%s %.3f ns, %s ns used" $change [dict get $figures_of worst] [dict get $figures_of used]]
}

# Write the worst path of each change
dict for {change figures_of} $summary {
    set cell [dict get $figures_of cell]
    puts $report "\nWorst path of $change"
    set pins [expr {[regexp {flop} $cell] ? [list -to [get_pins $cell/D]] : [list -through [get_pins $cell/X]]}]
    sta::redirect_string_begin
    report_checks -path_delay max {*}$pins -fields {slew cap} -digits 3
    puts $report [sta::redirect_string_end]
}
close $report
check::say "report in [check::env_or ZSU_REPORT build/zsu_revb/revb_paths.txt]"

if {$failing} {
    check::fail "$failing spare cells on paths with negative setup slack; [join $figures {, }]"
}
check::say "PASS ([join $figures {, }])"
