# Threshold recovery on the routed layout

set db [ord::get_db]
set block [ord::get_db_block]
source flow/modes.tcl
source flow/power_layers.tcl
set_propagated_clock [all_clocks]

# Time the routed layout as extracted
if {![info exists ::env(RCX_RULES)] || ![file exists $::env(RCX_RULES)]} {
    utl::error FLW 963 "No extraction rules to time the routed layout with."
}
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "Threshold recovery: worst setup %.1f ps, worst hold %.1f ps before" $setup_before $hold_before]

# Worst setup slack of the paths through a cell, and worst hold slack at its data pins
proc cell_slacks {inst} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output" || [regexp {/(D|SI)$} $name]} {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $setup} {
                set setup $slack
            }
        }
        if {[regexp {/(D|SI)$} $name]} {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $hold} {
                set hold $slack
            }
        }
    }
    return [list $setup $hold]
}

# Swap SLVT and LVT cells to RVT where the paths through them keep their margins
# The repairs took the faster thresholds wherever they gained time, often on paths that the
# later stages left with slack to spare. On the workload of run 36 an SLVT x2 scan flop took
# 3.05 uW and an RVT x1 one 1.33 uW. The scan flops go first, then SLVT logic, then LVT
# logic. Clock tree cells keep their threshold, since a change there moves the tree.
# A swap also loads the cell's drivers a little differently, which no check of its own paths
# sees, so each swap keeps 5 ps above the margin and is taken back where the worst slack of
# the layout falls under its floor.
set guard $::env(FLOW_THRESHOLD_RECOVERY_GUARD_PS)
set keep 5
set setup_margin $::env(FLOW_SETUP_SLACK_MARGIN)
set hold_margin $::env(FLOW_HOLD_MARGIN)
set setup_floor [expr {min($setup_before, $setup_margin)}]
set hold_floor [expr {min($hold_before, $hold_margin)}]
foreach {label pattern} {
    "scan flops" {^(SDFHx[0-9]+_ASAP7_75t)_(L|SL)$}
    "SLVT logic" {^(.+_ASAP7_75t)_(SL)$}
    "LVT logic" {^(.+_ASAP7_75t)_(L)$}
} {
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master -> base] || [string match clk* [$inst getName]]} {
            continue
        }
        if {$label ne "scan flops" && [regexp {^(SDF|ICG|DLL|DECAP|FILL|TAP)} $master]} {
            continue
        }
        set rvt [$db findMaster ${base}_R]
        lassign [cell_slacks $inst] setup hold
        if {$rvt eq "NULL" || $setup < $guard} {
            incr kept
            continue
        }
        $inst swapMaster $rvt
        lassign [cell_slacks $inst] setup_after hold_after
        if {$setup_after < $setup_margin + $keep || $hold_after < min($hold, $hold_margin)
            || [worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
            $inst swapMaster [$db findMaster $master]
            incr kept
            continue
        }
        incr swapped
    }
    puts [format "Threshold recovery: %s, %d swapped to RVT, %d kept; worst setup %.1f ps" \
        $label $swapped $kept [worst_slack -max]]
}

# Stop on a layout that lost either margin
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "Threshold recovery: worst setup %.1f ps, worst hold %.1f ps after" $setup_after $hold_after]
if {$setup_after < $setup_floor || $hold_after < $hold_floor} {
    utl::error FLW 964 "The swaps took slack that the layout needs."
}
