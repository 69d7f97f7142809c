# Diodes beside the macro inputs and beside the gates that the macros drive
#
# The kit's antenna rule sums the metal of every layer over the gate area, and a driver or diode protects a
# gate only from the metal layer that joins it to the gate. An SRAM input's gate area is 0.20 um2 and the
# SRAM's own wire already takes up to 82 of the ratio of 200 (ANTENNAMAXAREACAR in the SRAM abstract).
# check_antennas sees neither the SRAM's own wire nor its gates, so repair_antennas cannot protect these
# nets, and a route that climbs to Metal3 or Metal4 before it meets its driver breaks the rule at the pin.
# A diode in front of the pin joins the net on Metal2, or on Metal3 where it sits to one side, whatever
# route the rest of the net takes. The gates that an SRAM output drives get one beside them too, so that
# each such net is protected at both ends.
#
# zsu_macro_diodes adds a sg13g2_antennanp on the net of every macro signal input, outside the pin
# keep-out strip in front of the pin, and one beside every standard-cell input that a macro output drives,
# unless the net has a diode within diode_reach of that pin already, or a diode of the same call within
# diode_share_reach. New cells are left PLACED at the wanted spot, for the caller's detailed_placement to
# legalize. zsu_macro_diode_report then lists each such pin whose nearest diode on its net lies beyond
# diode_reach, after legalization.
#
# The procedure can run again on a repaired database: a buffer that a repair puts in front of a macro
# input leaves the old diode on the buffer's input net, and the pin gets a new one.

namespace eval zsu {
    variable diode_master sg13g2_antennanp
    # A diode on the net within diode_reach of a pin (centre to centre, Manhattan) serves it. A new diode
    # serves the other pins within diode_share_reach of its unlegalized spot, which leaves room for
    # legalization to move it. 30 um of Metal2 at its minimum width of 0.2 um is 6 um2 of metal, which adds
    # 30 to an SRAM input's ratio.
    variable diode_share_reach 10.0
    variable diode_reach 30.0
}

if {[info commands zsu::dbu] eq ""} {
    source [file join [file dirname [file normalize [info script]]] setup.tcl]
}

# The centre of an instance pin's shapes, in database units
proc zsu::pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc zsu::inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a point to the nearest diode on a net, in database units, or -1 for none
# A diode named in the dict fresh counts as farther by the difference of the two reaches.
proc zsu::nearest_diode {net x y {fresh {}}} {
    variable diode_master
    set best -1
    set penalty [expr {[zsu::dbu $zsu::diode_reach] - [zsu::dbu $zsu::diode_share_reach]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $diode_master} continue
        lassign [zsu::inst_centre $inst] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {[dict exists $fresh [$inst getName]]} {
            incr distance $penalty
        }
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# The pins that want a diode: every macro signal input, and every standard-cell input on a macro output net
# Each entry is the pin, its net and the spot (x y) where a new diode goes, in database units. The list is
# in macro name order, then pin name order, then load name order, so that the new cells' names repeat.
proc zsu::diode_pins {} {
    variable pin_keepout
    variable diode_master
    set block [ord::get_db_block]
    set row_height [[[ord::get_db] findMaster $diode_master] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] $inst]
        }
    }
    set pins {}
    foreach entry [lsort -index 0 $macros] {
        set macro [lindex $entry 1]
        set box [$macro getBBox]
        set terms {}
        foreach iterm [$macro getITerms] {
            lappend terms [list [[$iterm getMTerm] getName] $iterm]
        }
        foreach term [lsort -index 0 $terms] {
            set iterm [lindex $term 1]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                # In front of the pin, past the keep-out strip along the pin edge
                lassign [zsu::pin_centre $iterm] x y
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set spot_y [expr {[$box yMin] - [zsu::dbu $pin_keepout] - $row_height}]
                } else {
                    set spot_y [expr {[$box yMax] + [zsu::dbu $pin_keepout]}]
                }
                lappend pins [list $iterm $net $x $spot_y]
            } elseif {$io eq "OUTPUT"} {
                set loads {}
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [$master getName] eq $diode_master || ![$load isInputSignal]} continue
                    lappend loads [list "[$inst getName]/[[$load getMTerm] getName]" $load]
                }
                foreach entry [lsort -index 0 $loads] {
                    set load [lindex $entry 1]
                    lassign [zsu::inst_centre [$load getInst]] x y
                    lappend pins [list $load $net $x $y]
                }
            }
        }
    }
    return $pins
}

# Add the missing diodes, named <prefix>_diode<n>; returns the number added
proc zsu_macro_diodes {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $zsu::diode_master]
    if {$master eq "NULL"} {
        error "no master $zsu::diode_master"
    }
    set width [$master getWidth]
    set reach [zsu::dbu $zsu::diode_reach]
    set added 0
    set count 0
    set fresh {}
    foreach entry [zsu::diode_pins] {
        lassign $entry iterm net x y
        incr count
        lassign [zsu::pin_centre $iterm] px py
        set nearest [zsu::nearest_diode $net $px $py $fresh]
        if {$nearest >= 0 && $nearest <= $reach} continue
        set name ${prefix}_diode[incr added]
        dict set fresh $name 1
        if {[$block findInst $name] ne "NULL"} {
            error "an instance $name exists already"
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [expr {$x - $width / 2}] $y
        $diode setPlacementStatus PLACED
        # A dont_touch net takes no new pin, so it is released for the connection alone
        set kept [$net isDoNotTouch]
        if {$kept} {
            $net setDoNotTouch 0
        }
        [$diode findITerm A] connect $net
        if {$kept} {
            $net setDoNotTouch 1
        }
    }
    puts "zsu: $added diodes added for $count macro inputs and gates on macro outputs"
    return $added
}

# Report the distance from each such pin to its nearest diode; returns the number beyond diode_reach
proc zsu_macro_diode_report {} {
    set reach [zsu::dbu $zsu::diode_reach]
    set far 0
    set worst 0
    set count 0
    foreach entry [zsu::diode_pins] {
        lassign $entry iterm net
        incr count
        lassign [zsu::pin_centre $iterm] px py
        set nearest [zsu::nearest_diode $net $px $py]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$nearest < 0} {
            puts "zsu: no diode on [$net getName] for $name"
            incr far
            continue
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
        if {$nearest > $reach} {
            puts [format "zsu: diode %.1f um from %s on %s" [zsu::um $nearest] $name [$net getName]]
            incr far
        }
    }
    puts [format "zsu: %d macro inputs and gates on macro outputs, nearest diode at most %.1f um away, %d beyond %.0f um" \
        $count [zsu::um $worst] $far $zsu::diode_reach]
    return $far
}
