# Rev B hooks

# Keep the hook nets and their drivers
# In rev A the hooks drive nothing, so dead-logic and buffer removal would take them. Rev B connects
# spare gates to them in metal only, so the nets and their drivers are set dont_touch.
set hooks [get_nets -quiet {*revb_count_zero* *revb_depth_equal*}]
set expected [expr {8 * $::env(LANES)}]
if {[llength $hooks] != $expected} {
    error "found [llength $hooks] rev B hook nets, not $expected"
}
set_dont_touch $hooks
foreach net $hooks {
    set_dont_touch [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
}
puts "zsu: kept [llength $hooks] rev B hook nets and their drivers"
