# Rev B loop reserve

# Give each borrow the zero stop's load and a path delay target
# The borrow (revb_count_zero) drives nothing in rev A, so no repair times it. Rev B hangs a spare mux on it,
# and the stop must still leave 1.2 ns of the loop's setup slack. The loads of decrement_5 that the stop will
# gate are required at 8.06 to 8.21 ns at the slow corner (R12), and the mux takes 0.584 ns, so a borrow that
# arrives by 6.1 ns keeps the reserve with about 0.15 ns to spare. The load is the mux's S pin and up to
# 90 um of wire to the nearest spare group. These lines are for the flow only, never for sign-off.
set zsu_borrow_pins {}
foreach net [get_nets -quiet -hierarchical *revb_count_zero*] {
    lappend zsu_borrow_pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
}
if {[llength $zsu_borrow_pins] != 8} {
    error "loop reserve: found [llength $zsu_borrow_pins] borrow drivers, not 8"
}
set_load 0.020 [get_nets -hierarchical *revb_count_zero*]
set_max_delay 6.1 -to $zsu_borrow_pins
puts "loop reserve: 8 borrows held to 6.1 ns with 20 fF each"
