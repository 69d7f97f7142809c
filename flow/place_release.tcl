# Resize hooks

# Release the rev B hook drivers for repair_design
# They are dont_touch so that repair keeps them, and repair_design stops with RSZ-3006 where it wants a
# buffer in front of one of them. With the fitted wire RC it did so on the placement of the run after
# R20. place_repair.tcl keeps them again. The spare cells stay dont_touch.
set ::zsu_released {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend ::zsu_released $inst
    }
}
puts "zsu: [llength $::zsu_released] hook drivers released for repair_design"
