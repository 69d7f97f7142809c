# Macro placement and keep-outs

source [file join $::env(ZSU_FLOW) setup.tcl]

# Place each stack of rows
# Stack 0 (lane 0) stands flush with the west core edge and stack 1 (lane 1) with the east one, mirrored,
# so that every row faces the same channel in both lanes.
set macros [zsu::find_macros]
lassign $zsu::core x0 y0 x1 y1
dict for {stack bank} $macros {
    foreach role $zsu::roles bottom $zsu::row_bottom {
        set inst [dict get $bank $role]
        set width [zsu::um [[$inst getMaster] getWidth]]
        set x [expr {$stack == 0 ? $x0 : $x1 - $width}]
        $inst setOrient [zsu::orientation $stack $role]
        $inst setLocation [zsu::dbu $x] [zsu::dbu $bottom]
        $inst setPlacementStatus FIRM
        puts "zsu: [$inst getName] $role at ($x, $bottom) [$inst getOrient]"
    }
}

# Add a placement blockage in um, hard unless soft is set
proc zsu::block {x0 y0 x1 y1 {soft 0}} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [zsu::dbu $x0] [zsu::dbu $y0] [zsu::dbu $x1] [zsu::dbu $y1]]
    if {$soft} {
        $blockage setSoft
    }
}

# Keep cells off the pin edge of every macro
# The strip, as wide as the macro and its halo, leaves the router room to leave the Metal2 pins before it
# meets cell pins.
dict for {stack bank} $macros {
    dict for {role inst} $bank {
        set box [$inst getBBox]
        set left [expr {[zsu::um [$box xMin]] - $zsu::halo}]
        set right [expr {[zsu::um [$box xMax]] + $zsu::halo}]
        if {[dict get $zsu::facing $role] eq "south"} {
            set edge [zsu::um [$box yMin]]
            zsu::block $left [expr {$edge - $zsu::pin_keepout}] $right $edge
        } else {
            set edge [zsu::um [$box yMax]]
            zsu::block $left $edge $right [expr {$edge + $zsu::pin_keepout}]
        }
    }
}

# Block the gaps between back-to-back rows
# The 10 um between depth1 and depth2, and between depth3 and stencil, hold no usable row once the halo
# is cut, and cells there could reach no channel.
set width $zsu::wide_width
foreach upper {1 3} {
    set top [lindex $zsu::row_bottom $upper]
    set bottom [expr {[lindex $zsu::row_bottom [expr {$upper + 1}]] + $zsu::macro_height}]
    zsu::block $x0 $bottom [expr {$x0 + $width}] $top
    zsu::block [expr {$x1 - $width}] $bottom $x1 $top
}

# Keep the channel mouths at the corridor from filling
# Every wire between a channel and the corridor turns through its mouth, so a soft blockage keeps the
# placer's first spread away and leaves the space to buffers and repair.
lassign $zsu::corridor west east
foreach channel $zsu::channels {
    lassign $channel bottom top
    zsu::block [expr {$west - $zsu::mouth_depth}] $bottom $west $top 1
    zsu::block $east $bottom [expr {$east + $zsu::mouth_depth}] $top 1
}

# Cut the rows under the macros and their halo
cut_rows -halo_width_x $zsu::halo -halo_width_y $zsu::halo
