# Constraint coverage

# Stop on an unclocked register, an unconstrained endpoint or an output without a delay
# Inputs are left out because the two asynchronous resets carry only a maximum delay, no input delay.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay -loops \
        -generated_clocks]} {
    error "the constraints leave part of the design untimed"
}
