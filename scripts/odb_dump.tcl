# Database dump for comparison

# Read the database
set db_file $::env(ZSU_ODB)
set dump_file $::env(ZSU_DUMP)
read_db $db_file
set block [ord::get_db_block]
puts "odb_dump: read $db_file"

# List instances
set lines {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [format "inst %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] \
        $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
puts "odb_dump: [llength $lines] instances"

# List nets with their pins
set count 0
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lappend lines "net [$net getName] [$net getSigType] [lsort $pins]"
    incr count
}
puts "odb_dump: $count nets"

# List ports with their places
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lines "port [$bterm getName] [$bterm getIoType] $boxes"
}

# List blockages and rows
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend lines "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]"
}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend lines "row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]"
}

# Write the sorted lines
set file [open $dump_file w]
puts $file [join [lsort $lines] \n]
close $file
puts "odb_dump: wrote [llength $lines] lines to $dump_file"

# Write the database order of instances and nets
# The placers walk the database in this order, so two databases that hold the same objects in another order
# can still place differently.
set file [open $dump_file.order w]
foreach inst [$block getInsts] {
    puts $file "inst [$inst getName]"
}
foreach net [$block getNets] {
    puts $file "net [$net getName]"
}
close $file
puts "odb_dump: wrote the database order to $dump_file.order"
