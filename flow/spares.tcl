# Spare cell groups

source [file join $::env(ZSU_FLOW) setup.tcl]

# Cells of one group, by role
# Roles name the group's cells (spare_GROUP_ROLE). Three tie-low cells keep every tie net within the kit's
# fanout of 8.
set ::zsu_spare_cells {
    flop0 sg13g2_sdfrbpq_1
    flop1 sg13g2_sdfrbpq_1
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    and2 sg13g2_and2_1
    or2 sg13g2_or2_1
    mux2 sg13g2_mux2_1
    ao21 sg13g2_a21o_1
    inv0 sg13g2_inv_1
    inv1 sg13g2_inv_1
    low0 sg13g2_tielo
    low1 sg13g2_tielo
    low2 sg13g2_tielo
    high sg13g2_tiehi
}
set ::zsu_spare_reach 90.0

# Grid a box so that every point lies within reach of a grid point
# Of the grids whose half cell diagonal stays within reach, the one with the fewest points is taken.
proc zsu::spare_grid {x0 y0 x1 y1} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set best {}
    for {set rows 1} {$rows <= 20} {incr rows} {
        set half_height [expr {$height / $rows / 2.0}]
        if {$half_height >= $::zsu_spare_reach} continue
        set cell_width [expr {2.0 * sqrt($::zsu_spare_reach ** 2 - $half_height ** 2)}]
        set columns [expr {int(ceil($width / $cell_width))}]
        if {$best eq "" || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows}]]
        }
    }
    return $points
}

# Find the free boxes: channels beside each stack, the corridor, and the pockets beside the mode macros
lassign $zsu::core x0 y0 x1 y1
lassign $zsu::corridor west east
set narrow [[ord::get_db] findMaster RM_IHPSG13_2P_256x16_c2_bm_bist]
set pocket_west [expr {$x0 + [zsu::um [$narrow getWidth]] + $zsu::halo}]
set pocket_east [expr {$x1 - [zsu::um [$narrow getWidth]] - $zsu::halo}]
set pocket_top [expr {$y0 + $zsu::macro_height}]
set boxes {}
set index 1
foreach channel $zsu::channels {
    lassign $channel bottom top
    lappend boxes c${index}w [list $x0 $bottom $west $top]
    lappend boxes c${index}e [list $east $bottom $x1 $top]
    incr index
}
lappend boxes k [list $west $y0 $east $y1]
lappend boxes pw [list $pocket_west $y0 [expr {$west - $zsu::halo}] $pocket_top]
lappend boxes pe [list [expr {$east + $zsu::halo}] $y0 $pocket_east $pocket_top]

# Create one group at a point
# The flops sit in one row and the gates in the row below, around the point. Detailed placement legalizes
# them later. Gates and ties are dont_touch, flops are not, because a dont_touch flop stops the tree
# builder (ODB-0370).
proc zsu::spare_group {group x y} {
    set block [ord::get_db_block]
    set row_height 3.78
    set cells {}
    set widths {0.0 0.0}
    dict for {role master_name} $::zsu_spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$role]
        set line [expr {[string match flop* $role] ? 0 : 1}]
        lappend cells $inst $line
        lset widths $line [expr {[lindex $widths $line] + [zsu::um [$master getWidth]]}]
    }
    set edges [list [expr {$x - [lindex $widths 0] / 2.0}] [expr {$x - [lindex $widths 1] / 2.0}]]
    foreach {inst line} $cells {
        set left [lindex $edges $line]
        $inst setLocation [zsu::dbu $left] [zsu::dbu [expr {$y - $line * $row_height}]]
        $inst setPlacementStatus PLACED
        lset edges $line [expr {$left + [zsu::um [[$inst getMaster] getWidth]]}]
    }

    # Tie the inputs
# Net names differ from the cell names, which Verilog keeps in one scope.
    set low {}
    foreach tie {low0 low1 low2} {
        set net [odb::dbNet_create $block spare_${group}_${tie}_net]
        [[$block findInst spare_${group}_$tie] findITerm L_LO] connect $net
        lappend low $net
    }
    set high [odb::dbNet_create $block spare_${group}_high_net]
    [[$block findInst spare_${group}_high] findITerm L_HI] connect $high
    set count 0
    dict for {role master_name} $::zsu_spare_cells {
        set inst [$block findInst spare_${group}_$role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect [$block findNet core_clk] }
                SCE { $iterm connect [$block findNet scan_en] }
                SCD { }
                RESET_B { $iterm connect $high }
                default {
                    $iterm connect [lindex $low [expr {$count % 3}]]
                    incr count
                }
            }
        }
        if {![string match flop* $role]} {
            $inst setDoNotTouch 1
        }
    }
}

# Create the groups
set groups 0
foreach {name box} $boxes {
    set number 1
    foreach point [zsu::spare_grid {*}$box] {
        zsu::spare_group $name$number {*}$point
        incr number
        incr groups
    }
    puts "zsu: [expr {$number - 1}] spare groups in box $name ($box)"
}
puts "zsu: $groups spare groups"
