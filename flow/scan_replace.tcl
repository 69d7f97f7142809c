# Scan flop replacement

# Replace every flop by its scan twin
# The replacement is done in the database before the power grid, because the kit's scan_replace crashes
# once the grid is built. swapMaster refuses a master with more pins, so each flop is rebuilt under its own
# name with the same connections.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr swapped
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
puts "zsu: swapped $swapped flops to sg13g2_sdfrbpq_1"

# Put every scan enable on scan_en
# Synthesis tied the test enable of its clock gates low. Those ties are removed once they drive nothing.
set scan_en [$block findNet scan_en]
set released {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] eq "scan_en"} continue
    if {$net ne "NULL"} {
        $iterm disconnect
        lappend released [$net getName]
    }
    $iterm connect $scan_en
}

# Remove the ties in the order of their net names
# Sorting the net handles would order them by memory address, which changes from run to run. The order
# of removal decides which freed ids later cells and nets take, and so the order in which the placer
# walks the design.
set removed 0
foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
            incr removed
        }
        odb::dbNet_destroy $net
    }
}
puts "zsu: scan_en drives [llength [$scan_en getITerms]] pins, $removed tie cells removed"
