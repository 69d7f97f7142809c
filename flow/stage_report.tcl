# Stage timing report

# Slack of each path group at one corner
proc zsu_slack_by_group {delay} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1
    set text [sta::redirect_string_end]
    set groups {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {group (\S+)} $line -> group]} {
            dict set groups $group {wns 1e9 tns 0.0 failing 0 endpoints 0}
        } elseif {$group ne "" && [regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            dict with groups $group {
                set wns [expr {min($wns, $slack)}]
                incr endpoints
                if {$slack < 0} {
                    set tns [expr {$tns + $slack}]
                    incr failing
                }
            }
        }
    }
    return $groups
}

# Run one session for each corner, since a session with both loaded times every view at each
if {![info exists ::env(ZSU_CORNER)]} {
    foreach corner {slow fast} {
        set ::env(ZSU_CORNER) $corner
        exec openroad -no_init -no_splash -exit -threads [ord::thread_count] [info script] >@ stdout 2>@ stderr
    }
    exit 0
}

# Load one corner
set corner $::env(ZSU_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells suffix
read_liberty $kit/lib/$cells.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_liberty $srams/${macro}_$suffix.lib
}
read_db $::env(ZSU_ODB)
set ::zsu_rc_corner $corner
source flow/rc.tcl

# Read the constraints with the tree built and estimate or read the wires
set mode $::env(ZSU_MODE)
set ::clock_tree_built 1
read_sdc constraints/zsu.sdc
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(ZSU_SPEF_STEM)] ? "$::env(ZSU_SPEF_STEM)$corner" : ""}]
if {$spef ne "" && [file isfile $spef]} {
    read_spef $spef
    set wires extracted
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}

# Write the summary and the worst paths
set stage $::env(ZSU_STAGE)
file mkdir $::env(ZSU_REPORTS)
set summary [open $::env(ZSU_REPORTS)/${stage}_slack_${mode}_$corner.txt w]
foreach delay {max min} {
    dict for {group figures} [zsu_slack_by_group $delay] {
        set line [format "%-5s %-5s %-4s %s %-14s wns %7.3f ns  tns %9.3f ns  failing %5d of %5d endpoints (%s)" \
            $stage $mode $corner [expr {$delay eq "max" ? "setup" : "hold "}] $group [dict get $figures wns] \
            [dict get $figures tns] [dict get $figures failing] [dict get $figures endpoints] $wires]
        puts "report: $line"
        puts $summary $line
    }
}
close $summary
set paths $::env(ZSU_REPORTS)/${stage}_paths_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $paths
