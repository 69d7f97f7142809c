# Wire parasitics fitted to the extraction

# Scale the capacitance of each corner as sign-off does
# Every variable starts with rc_, because the flow and the reports source this file at their top level.
# The values below are fits to the kit's nominal extraction rules (coupling included, since read_spef
# grounds it), and sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. A session with one unnamed corner gets the scale of ::zsu_rc_corner, or the slow one.
set rc_scales {}
foreach {rc_corner rc_scale} {slow 1.12 fast 0.88} {
    if {![catch {sta::find_scene $rc_corner} rc_scene] && $rc_scene ne "" && $rc_scene ne "NULL"} {
        dict set rc_scales $rc_corner $rc_scale
    }
}
if {[dict size $rc_scales] == 0} {
    set rc_corner [expr {[info exists ::zsu_rc_corner] ? $::zsu_rc_corner : "slow"}]
    dict set rc_scales {} [dict get {slow 1.12 fast 0.88} $rc_corner]
}

# Set signal layers for global-route estimates
# Resistance is in kohm/um and capacitance in pF/um. The fits take each net's global-route length per
# layer, so they cover the router's detours and the Metal2 pin stubs that global routing overstates.
# Capacitance on Metal3 to Metal5 comes from the nets of the 300 worst core_clk paths of R20, which
# couple about 5% more than the average net, and the rest from every signal net. The kit's Metal5 value
# (0.086 fF/um) is less than half of the extracted 0.20 fF/um, of which 0.12 fF/um is coupling between
# the long parallel wires of the channels and the corridor. Metal1 keeps the kit's values, because no
# signal is routed on it.
set rc_layers {
    Metal1 8.54576e-3 1.0e-10
    Metal2 0.647e-3 1.107e-4
    Metal3 0.376e-3 1.514e-4
    Metal4 0.424e-3 1.713e-4
    Metal5 0.472e-3 2.031e-4
}
dict for {rc_corner rc_scale} $rc_scales {
    set rc_option [expr {$rc_corner eq "" ? {} : [list -corner $rc_corner]}]
    foreach {rc_layer rc_resistance rc_capacitance} $rc_layers {
        set_layer_rc {*}$rc_option -layer $rc_layer -resistance $rc_resistance \
            -capacitance [expr {$rc_capacitance * $rc_scale}]
    }

    # Set wires for placement estimates
    # These fits take the Steiner length, which is 8% short of the routed signal length on average. The
    # signal value comes from the nets of the worst paths, as above.
    set_wire_rc {*}$rc_option -signal -resistance 1.28e-3 -capacitance [expr {2.051e-4 * $rc_scale}]
    set_wire_rc {*}$rc_option -clock -resistance 1.74e-3 -capacitance [expr {1.408e-4 * $rc_scale}]
}

# Set vias
# The extraction gives about 20 ohm for each signal via, ten times the kit's 2 ohm.
foreach rc_via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $rc_via -resistance 22.4e-3
}
set_layer_rc -via TopVia1 -resistance 0.4e-3
set_layer_rc -via TopVia2 -resistance 0.22e-3
