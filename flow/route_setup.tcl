# Global route setup

# Keep signals on Metal2 to Metal5 and leave Metal2 room for the cell pins
# Metal2 carries the cell and macro pins, so it gets the largest reduction. Lighter reductions above
# keep the router's capacity while spreading the wires enough for detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Protect the macro pins with antenna diodes
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a long wire on a macro input or
# on a gate that a macro output drives. A diode sits beside each such pin. Clock pins and inputs tied to
# a constant are left out.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc zsu_add_diode {block master iterm name} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect [$iterm getNet]
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    }
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[string match *CLK* [[$iterm getMTerm] getName]]} continue
        if {[$iterm isInputSignal]} {
            set tied 0
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} continue
            zsu_add_diode $block $diode_master $iterm antenna_macro_[incr diodes]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    zsu_add_diode $block $diode_master $load antenna_macro_[incr diodes]
                }
            }
        }
    }
}
puts "zsu: $diodes antenna diodes at macro pins"

# Let antenna repair reach the rev B hook nets
# The hooks are dont_touch so that synthesis and repair keep them, and a dont_touch net takes no diode
# (ODB-0373). Their drivers stay dont_touch.
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [regexp {revb_(count_zero|depth_equal)} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# Legalize the diodes and connect their supplies
detailed_placement
check_placement -verbose
source [file join $::env(ZSU_FLOW) check_supplies.tcl]
