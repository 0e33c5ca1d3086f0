# Test mode select repair

# Repair the nets of the test mode's static selects as timed nets
# The test mode's select is a constant in every mode, so the layout tool computes no slew on
# its nets, and its repairs leave such a net on whatever driver the setup repair gave it
# (run 74: an INVxp67 on 90 um, 552 ps at SS). Sign-off limits that slew all the same. With
# the case analysis lifted in the functional mode for one design repair, the nets are timed
# from the port's driving cell and get the buffers that their length and load need.
proc repair_static_selects {} {
    set ports [get_ports $::env(FLOW_STATIC_SELECTS)]
    set_mode func
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
    puts "Static selects: $::env(FLOW_STATIC_SELECTS) repaired as timed nets"
}
