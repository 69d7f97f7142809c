# Global route setup

# Keep signals on Metal2 to Metal5 and leave Metal2 room for the cell pins
# Metal2 carries the cell and macro pins, so it gets the largest reduction. Lighter reductions above
# keep the router's capacity while spreading the wires enough for detailed routing.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Let antenna repair reach the rev B hook nets
# The hooks are dont_touch so that synthesis and repair keep them, and a dont_touch net takes no diode
# (ODB-0373). Their drivers stay dont_touch. The diodes beside the macro pins come from
# macro_diodes.tcl, which releases a dont_touch net for the connection alone.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [regexp {revb_(count_zero|depth_equal)} [$net getName]]} {
        $net setDoNotTouch 0
    }
}

