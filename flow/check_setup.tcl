# Constraint coverage

# Stop on an unconstrained endpoint, an unclocked register, a loop or a stray generated clock
with_output_to_variable findings {
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
        -loops -generated_clocks -clock_gating
}
if {[string trim $findings] ne ""} {
    puts $findings
    utl::error FLW 921 "check_setup found gaps in the constraints."
}

# Stop on an input without a delay
with_output_to_variable findings { check_setup -verbose -no_input_delay }
if {[string trim $findings] ne ""} {
    puts $findings
    utl::error FLW 922 "Inputs without a delay."
}
puts "Constraint coverage: check_setup is clean"

source flow/check_supply.tcl
