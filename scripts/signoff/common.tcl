# Shared steps of the project checks

namespace eval check {
    variable name check
    variable kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
    variable srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    variable macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

    # Standard-cell and SRAM views of each corner
    variable views {
        slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
        typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
    }
}

proc check::say {message} {
    variable name
    puts "$name: $message"
    flush stdout
}

proc check::fail {message} {
    say "FAIL ($message)"
    exit 1
}

proc check::need_file {path} {
    if {$path eq "" || ![file isfile $path]} {
        fail "$path does not exist"
    }
}

proc check::env_or {variable default} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $default
}

proc check::um {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the Liberty views of one corner
proc check::read_corner {corner} {
    variable views
    variable kit
    variable srams
    variable macros
    if {![dict exists $views $corner]} {
        fail "unknown corner $corner"
    }
    lassign [dict get $views $corner] cells suffix
    set files [list $kit/lib/$cells.lib]
    foreach macro $macros {
        lappend files $srams/${macro}_$suffix.lib
    }
    foreach file $files {
        need_file $file
        read_liberty $file
    }
    say "read the $corner corner's Liberty views"
}

proc check::read_layout {odb} {
    need_file $odb
    read_db $odb
    say "read $odb"
}

# Read the extracted parasitics, or estimate them from the placement and say so
proc check::read_parasitics {spef {required 0}} {
    variable kit
    if {$spef ne "" && [file isfile $spef]} {
        read_spef $spef
        say "read parasitics from $spef"
        return ""
    }
    if {$required} {
        fail "no SPEF at '$spef'"
    }
    source $kit/setRC.tcl
    estimate_parasitics -placement
    set note "no SPEF at '$spef', so wire parasitics are estimated from the placement with the platform's set_wire_rc"
    say "note: $note"
    return $note
}

# Read the constraints of one mode on a database with a built clock tree
proc check::read_constraints {mode {sdc constraints/zsu.sdc}} {
    need_file $sdc
    set ::env(ZSU_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    say "read $sdc in $mode mode"
}

# Run this script once for each setting of the environment, and gather the verdicts
# Each session loads one corner only, because OpenSTA then times every view at that corner.
proc check::each_session {script sessions} {
    variable name
    set failed {}
    set figures {}
    foreach session $sessions {
        set label [join [dict values $session] " "]
        dict for {variable value} $session {
            set ::env($variable) $value
        }
        set threads [env_or ZSU_THREADS 1]
        set command [list openroad -no_init -no_splash -exit -threads $threads $script]
        set verdict ""
        set pipe [open "|$command 2>@1" r]
        while {[gets $pipe line] >= 0} {
            if {[regexp "^$name: (PASS|FAIL) \\((.*)\\)$" $line -> verdict figure]} {
                set line "$name: $label $verdict ($figure)"
                lappend figures "$label $verdict: $figure"
            }
            puts $line
            flush stdout
        }
        if {[catch {close $pipe}] || $verdict ne "PASS"} {
            lappend failed $label
            if {$verdict eq ""} {
                lappend figures "$label: no verdict"
            }
        }
        dict for {variable value} $session {
            unset ::env($variable)
        }
    }
    if {[llength $failed]} {
        say "FAIL ([join $figures {; }])"
        exit 1
    }
    say "PASS ([join $figures {; }])"
    exit 0
}
