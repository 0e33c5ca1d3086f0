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
}
puts "Global route: hold repaired only at the ends under $::env(HOLD_SLACK_MARGIN) ps"
