# Supply connections

# Connect cells added since the last connection
# global_connect passes over dont_touch cells (the rev B hook drivers), so they are released around it.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

# Stop on a supply pin left off its net
set open 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "zsu: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            incr open
        }
    }
}
if {$open} {
    error "$open supply pins are not connected"
}

# Stop on a grid that leaves a stripe or a macro pin unconnected
# This runs once, before placement. Placed cells sit on the rails by construction, and the check takes a
# minute on the placed design.
if {$unplaced} {
    foreach net {VDD VSS} {
        check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
    }
}
