# Hold repair after detailed routing

# Time both modes on the extracted wires
# The wires are extracted before the constraints are read, because the port budgets count from
# the register nearest the mean clock arrival, found as the constraints are read. On global
# routing's estimates that register stood 7 ps later at the fast corner than on the routed
# wires, and the repair saw 8 ps more input hold than sign-off.
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
source flow/modes.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Memory clocks that the routed wires put too far ahead of their registers (flow/memory_clock_eco.tcl)
if {[info exists ::env(FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS)] && $::env(FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS) ne ""} {
    source flow/memory_clock_eco.tcl
}

# Pad the ends that miss the margin on extracted wires, and route the new buffers
# Setup is met at this point, so the repair only adds hold buffers where it must.
repair_routed_timing -rounds 1 -skip_design -skip_layers -hold_margin $::env(FLOW_ROUTE_HOLD_MARGIN) \
    -hold_args $::env(HOLD_REPAIR_ARGS) -extract_args "-ext_model_file $::env(RCX_RULES)"

# Report the buffers that it added
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "Route hold: [llength $added] cells added on the routed layout"
foreach name $added {
    puts "Route hold: added $name"
}

# Mend the router's last violations (flow/route_cleanup.tcl)
source flow/route_cleanup.tcl

# Check hold in every scene against the flow's margin
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach scene [sta::scenes] {
    set name [$scene name]
    set slack [worst_slack -min -scene $name]
    puts [format "Route hold: worst hold %.1f ps at %s" $slack $name]
    if {$slack < $::env(FLOW_HOLD_MARGIN)} {
        utl::error FLW 961 [format "Hold at %s is %.1f ps after the routed repair, under the margin of %s ps." \
            $name $slack $::env(FLOW_HOLD_MARGIN)]
    }
}

# Check the routes again, into the report that make route counts
check_placement
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
