# Pin placement

source [file join $::env(ZSU_FLOW) setup.tcl]

# Spread positions evenly over segments of one edge
proc zsu::spread {count segments} {
    set length 0.0
    foreach segment $segments {
        lassign $segment from to
        set length [expr {$length + $to - $from}]
    }
    set step [expr {$length / $count}]
    set positions {}
    set walked 0.0
    set wanted [expr {$step / 2.0}]
    foreach segment $segments {
        lassign $segment from to
        while {[llength $positions] < $count && $wanted <= $walked + $to - $from} {
            lappend positions [expr {$from + $wanted - $walked}]
            set wanted [expr {$wanted + $step}]
        }
        set walked [expr {$walked + $to - $from}]
    }
    return $positions
}

# Place pins in order on one edge, each on a routing track
# West and east pins are on Metal3, north and south pins on Metal4.
proc zsu::place_edge {edge names positions} {
    set die [[ord::get_db_block] getDieArea]
    set layer [expr {$edge in {west east} ? "Metal3" : "Metal4"}]
    set pitch [expr {$edge in {west east} ? 0.42 : 0.48}]
    set size [expr {$edge in {west east} ? {1.0 0.2} : {0.2 1.0}}]
    foreach name $names position $positions {
        set along [expr {$pitch * round($position / $pitch)}]
        switch $edge {
            west { set location [list [um [$die xMin]] $along] }
            east { set location [list [um [$die xMax]] $along] }
            south { set location [list $along [um [$die yMin]]] }
            north { set location [list $along [um [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# List a design's ports that match patterns, buses in bit order
proc zsu::ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend matched [$term getName]
            }
        }
        if {[llength $matched] == 0} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Channel mouths on the west and east edges, clear of the macro rows
set mouths {}
foreach channel $zsu::channels {
    lassign $channel bottom top
    lappend mouths [list [expr {$bottom + $zsu::pin_inset}] [expr {$top - $zsu::pin_inset}]]
}

# Place the rasterizer link at lane 0's channel mouths
set names [zsu::ports rast_valid rast_ready rast_data*]
zsu::place_edge west $names [zsu::spread [llength $names] $mouths]

# Place the shading link at lane 1's channel mouths
set names [zsu::ports shd_valid shd_ready shd_data*]
zsu::place_edge east $names [zsu::spread [llength $names] $mouths]

# Place both hub links over the corridor, load to the west and unload to the east
lassign $zsu::corridor west east
set corridor [list [list [expr {$west + $zsu::pin_inset}] [expr {$east - $zsu::pin_inset}]]]
set names [zsu::ports hub_ld_valid hub_ld_ready hub_ld_data* hub_ul_valid hub_ul_ready hub_ul_data*]
zsu::place_edge north $names [zsu::spread [llength $names] $corridor]

# Place AHB, clocks, resets, scan and test near the south center
# core_clk sits on the corridor's center line, under the clock trunk, with four tracks between pins.
set names [zsu::ports ahb_h*data* ahb_haddr* ahb_htrans* ahb_hsize* ahb_hsel ahb_hwrite \
    ahb_hready ahb_hreadyout ahb_hresp ahb_hresetn ahb_hclk core_rst_n core_clk \
    test_mode scan_en scan_in* scan_out*]
set pitch 1.92
set center [expr {($west + $east) / 2.0}]
set first [expr {$center - $pitch * [lsearch $names core_clk]}]
set positions {}
foreach name $names {
    lappend positions [expr {$first + $pitch * [llength $positions]}]
}
zsu::place_edge south $names $positions

# Stop on a port left without a place
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place on any edge"
    }
}
