# Global route repair settings

source flow/modes.tcl

# Pad hold only at the ends that miss the margin
# Left to itself, the repair after global routing also pads ends that already meet the margin.
# On the layout of run 30 it added 581 buffers where 25 ends were under 10 ps, and 163 of
# them were needed in no scene on the extracted layout. The ends that extraction still takes
# under the margin are mended after detailed routing. HOLD_REPAIR_ARGS holds the layout tool's
# option for this.
if {[info commands stock_repair_timing_helper] eq ""} {
    rename repair_timing_helper stock_repair_timing_helper
}
proc repair_timing_helper {args} {
    set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]
    stock_repair_timing_helper {*}$args {*}$hold_args
    if {[info exists ::env(FLOW_STATIC_SELECTS)] && $::env(FLOW_STATIC_SELECTS) ne ""} {
        source flow/static_selects.tcl
        repair_static_selects
    }
}
puts "Global route: hold repaired only at the ends under $::env(HOLD_SLACK_MARGIN) ps"

# Keep a smaller routing reserve on M6
# Over the partial sum register files M6 is the only horizontal layer, because their pins
# and blockages take M1 to M4, and every read and write data bit to the logic east of a
# register file crosses it there from the pins on its west edge. With the platform's 25%
# reserve, the router ended with one or two gcell edges over capacity above them. M6 has no
# cell pins to reach, so it needs less room for detailed routing than the lower layers.
set_global_routing_layer_adjustment M6 $::env(FLOW_M6_ROUTING_ADJUSTMENT)
