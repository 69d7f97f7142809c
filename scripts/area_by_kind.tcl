# Cell area by kind

# ZSU_ODBS lists label=database pairs, for example "placed=build/zsu/placed.odb final=build/zsu/final.odb"
set databases {}
foreach pair [split [string trim $::env(ZSU_ODBS)]] {
    if {$pair eq ""} continue
    if {![regexp {^([^=]+)=(.+)$} $pair -> label path]} {
        puts "area_by_kind: FAIL (cannot read '$pair', give label=database)"
        exit 1
    }
    lappend databases $label $path
}
set report [expr {[info exists ::env(ZSU_REPORT)] ? $::env(ZSU_REPORT) : ""}]

set kinds {logic scan spares clock hold repair ports tie antenna}
set titles {
    logic "logic from synthesis"
    scan "scan (flop delta, chain buffers)"
    spares "spare groups"
    clock "clock tree"
    hold "hold buffers"
    repair "repair buffers"
    ports "port buffers"
    tie "tie cells"
    antenna "antenna diodes"
}

# Plain twin of each scan flop
# Every flop became a scan flop before placement. The plain twin's area counts as logic and the rest as
# scan, because that is what scan insertion added. Spare flops count whole as spares.
set twins {sg13g2_sdfrbpq_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dfrbpq_2}

source [file join [file dirname [info script]] cell_kinds.tcl]

# Add up each database
set results {}
foreach {label path} $databases {
    if {![file isfile $path]} {
        puts "area_by_kind: FAIL ($path does not exist)"
        exit 1
    }
    puts "area_by_kind: reading $label ($path)"
    flush stdout
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set area [dict create]
    set count [dict create]
    foreach kind [concat $kinds macro fill] {
        dict set area $kind 0.0
        dict set count $kind 0
    }
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [string map {\\ ""} [$inst getName]]
        set kind [kind_of $name $master]
        if {$kind eq ""} {
            lappend unknown "$name ([$master getName])"
            continue
        }
        set cell_area [area_of $master]
        dict incr count $kind
        if {$kind eq "logic" && [dict exists $twins [$master getName]]} {
            set plain [[$master getLib] findMaster [dict get $twins [$master getName]]]
            if {$plain eq "NULL"} {
                puts "area_by_kind: FAIL (no master [dict get $twins [$master getName]] in $path)"
                exit 1
            }
            set delta [expr {$cell_area - [area_of $plain]}]
            dict set area scan [expr {[dict get $area scan] + $delta}]
            set cell_area [expr {$cell_area - $delta}]
        } elseif {$kind eq "logic" && [string match sg13g2_sdf* [$master getName]]} {
            puts "area_by_kind: FAIL (scan flop $name is a [$master getName], which has no plain twin listed)"
            exit 1
        }
        dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    }
    if {[llength $unknown]} {
        puts "area_by_kind: [llength $unknown] cells of no known kind in $label, for example:"
        foreach item [lrange $unknown 0 4] {
            puts "  $item"
        }
        puts "area_by_kind: FAIL (cells of unknown kind in $label)"
        exit 1
    }
    set cells 0.0
    foreach kind $kinds {
        set cells [expr {$cells + [dict get $area $kind]}]
    }
    if {$cells <= 0.0} {
        puts "area_by_kind: FAIL (no standard cell in $path)"
        exit 1
    }
    set core [[$block getCoreArea] area]
    set dbu [$block getDbUnitsPerMicron]
    dict set area core [expr {double($core) / $dbu / $dbu}]
    dict set area cells $cells
    lappend results $label [list $area $count]
    odb::dbDatabase_destroy $db
}

# Print one table over every database, with each step's additions
set lines {}
set header [format "%-34s" kind]
foreach {label result} $results {
    append header [format " %10s %10s %6s" "$label cells" "um2" "%"]
}
set labels [dict keys $results]
for {set index 1} {$index < [llength $labels]} {incr index} {
    append header [format " %14s" "[lindex $labels $index] added"]
}
lappend lines $header

proc row {title key {with_share 1}} {
    global results labels
    set line [format "%-34s" $title]
    foreach {label result} $results {
        lassign $result area count
        set value [dict get $area $key]
        set cells [expr {[dict exists $count $key] ? [dict get $count $key] : ""}]
        set share [expr {$with_share ? [format "%.2f" [expr {100.0 * $value / [dict get $area cells]}]] : ""}]
        append line [format " %10s %10.0f %6s" $cells $value $share]
    }
    for {set index 1} {$index < [llength $labels]} {incr index} {
        set now [dict get [lindex [dict get $results [lindex $labels $index]] 0] $key]
        set before [dict get [lindex [dict get $results [lindex $labels [expr {$index - 1}]]] 0] $key]
        append line [format " %14.0f" [expr {$now - $before}]]
    }
    return $line
}

foreach kind $kinds {
    lappend lines [row [dict get $titles $kind] $kind]
}
lappend lines [row "standard cells" cells]
lappend lines [row "fill (not in the shares)" fill 0]
lappend lines [row "SRAM macros (not in the shares)" macro 0]
lappend lines [row "core" core 0]
set text [join $lines \n]
puts $text
if {[write_report $report $text]} {
    puts "area_by_kind: wrote $report"
}
puts "area_by_kind: PASS ([join $labels {, }])"
