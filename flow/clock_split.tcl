# Clock net split

# Buffer the far clock pins of wide clock nets
# The tree builder hangs some flops and macros on nets above the leaves, up to 600 um from the driver, and
# their clock pins see up to 0.49 ns of slew at the typical corner, where sign-off allows 0.15 ns. Each flop
# or macro clock pin that lies more than split_reach from its driver joins a group on a grid of split_reach,
# and each group gets a buffer at its center, driven from the net. Buffers and gates on the net are left.
set split_reach 150.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_added 0
set split_nets 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    if {!$found} continue

    # Group the far loads by grid cell
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance <= $split_reach} continue
        set cell [list [expr {int(floor($x / $dbu / $split_reach))}] [expr {int(floor($y / $dbu / $split_reach))}]]
        dict lappend groups $cell [list $iterm $x $y]
    }
    if {[dict size $groups] == 0} continue
    incr split_nets

    # Drive each group from a buffer at its center
    dict for {cell loads} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            set sum_x [expr {$sum_x + [lindex $load 1]}]
            set sum_y [expr {$sum_y + [lindex $load 2]}]
        }
        set name clksplit_[incr split_added]
        set buffer [odb::dbInst_create $block $split_master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
        $buffer setPlacementStatus PLACED
    }
}
puts "zsu: $split_added buffers split $split_nets wide clock nets"
estimate_parasitics -placement
