# Placed timing report

# Load the slow corner alone, as sign-off does
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
puts "report: reading $::env(ZSU_ODB)"
read_db $::env(ZSU_ODB)
source flow/rc.tcl

# Read the constraints of one mode and estimate wires from the placement
set mode $::env(ZSU_MODE)
puts "report: mode $mode"
read_sdc constraints/zsu.sdc
estimate_parasitics -placement

# Sum slack by path group
# The endpoint table holds one line per endpoint under a header that names its group.
proc slack_by_group {delay} {
    set text [sta::redirect_string_begin]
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

# Report worst and total slack per group
file mkdir $::env(ZSU_REPORTS)
set summary [open $::env(ZSU_REPORTS)/slack_$mode.txt w]
foreach delay {max min} {
    dict for {group figures} [slack_by_group $delay] {
        set line [format "%-5s %s %-14s wns %7.3f ns  tns %9.3f ns  failing %5d of %5d endpoints" $mode \
            [expr {$delay eq "max" ? "setup" : "hold "}] $group [dict get $figures wns] [dict get $figures tns] \
            [dict get $figures failing] [dict get $figures endpoints]]
        puts "report: $line"
        puts $summary $line
    }
}
close $summary

# Write the worst paths of every group
set paths $::env(ZSU_REPORTS)/paths_$mode.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $paths
puts "report: paths in $paths"
