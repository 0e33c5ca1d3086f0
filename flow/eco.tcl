# Kit update ECO on the routed layout

# Load the frozen layout with the updated kit's libraries and layer capacitance
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc

# Extract the wires before the modes are read, so that the port budgets count from the register
# nearest the mean clock arrival on the routed wires, as in tools/route_hold.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
source flow/modes.tcl
source flow/power_layers.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/eco.txt w]

proc note {report text} {
    puts "ECO: $text"
    puts $report $text
}

# Replace every banned cell by the nearest allowed cell of the same function
# The footprints differ, so a replaced cell is legalized and its nets rerouted below.
set banned_pattern {^(\w+xp33_ASAP7_75t_(L|R|SL)|SDFHx1_ASAP7_75t_SL)$}
set touched {}
set replaced [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $banned_pattern $master]} {
        continue
    }
    if {$master eq "SDFHx1_ASAP7_75t_SL"} {
        set candidates {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_SL}
    } else {
        set candidates [list [string map {xp33 xp5} $master] [string map {xp33 xp67} $master] [string map {xp33 x1} $master]]
    }
    set replacement ""
    foreach candidate $candidates {
        if {[$db findMaster $candidate] ne "NULL"} {
            set replacement $candidate
            break
        }
    }
    if {$replacement eq ""} {
        utl::error FLW 951 "No allowed cell replaces $master at [$inst getName]."
    }
    $inst swapMaster [$db findMaster $replacement]
    lappend touched $inst
    dict set replaced [$inst getName] $replacement
    note $report "replaced [$inst getName] $master by $replacement"
}
note $report "banned instances replaced: [llength $touched]"

# Hold every tie net as it is
# A constant has no timing, but the layout tool's setup repair gives a tie cell that holds
# several pins or much wire new tie cells of its own (RSZ-9912). On release 1.2's layout
# its repair on extracted wires so took 23 write mask pins of the partial sum register files
# off their tie cells, and left those 23 tie cells driving nothing. Nets under dont_touch
# stay whole.
proc tie_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                lappend nets [$net getName]
            }
        }
    }
    return $nets
}
proc tie_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set held_ties [tie_nets $block]
set ties_before [tie_cells $block]
foreach name $held_ties {
    set_dont_touch [get_nets $name]
}
note $report "tie nets held: [llength $held_ties] nets of $ties_before tie cells"

# Time the layout as extracted with the updated rules
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
note $report [format "before repair: worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# Repair where the update breaks timing or takes the frozen build's margins
# The targets are the ECO's own goals, not the layout flow's margins, which allow for the
# estimates of the earlier stages.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set repair [expr {[llength $touched] > 0 || $setup_before < $setup_target || $hold_before < $hold_target}]
if {$repair} {
    # Note every cell as it stands, so that only new and changed cells move
    set before [dict create]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
        dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }

    # Free the rows and take the routes as the starting guides
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -global_routing

    # Legalize the replaced cells before the repair, with every other cell locked in place
    # A replacement can be wider than the banned cell, and the repair legalizes as it works,
    # so it would push the neighbours of such a cell aside.
    if {[llength $touched] > 0} {
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $replaced [$inst getName]]} {
                $inst setPlacementStatus LOCKED
            }
        }
        detailed_placement
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
        }
    }

    # Repair setup, then hold, on the failing paths alone and without touching the clock tree
    # Without -few_cells the repair resizes cells on paths that already meet, and without
    # -hold_missed_only it pads ends that meet hold narrowly, which an ECO must leave alone.
    repair_timing -setup -setup_margin $setup_target -skip_last_gasp -few_cells
    repair_timing -hold -hold_margin $hold_target -hold_missed_only

    # Legalize the new and resized cells, with every other cell locked in place
    # The repair legalizes as it works and can push unchanged neighbours aside, so those go
    # back to where they stood first. The replaced banned cells keep their legalized places.
    set changed {}
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            lassign [dict get $places $name] x y orient
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $replaced $name]
                && [concat [$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
                $inst setOrient $orient
                $inst setLocation $x $y
                incr restored
            }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Take the old wires off the nets of replaced banned cells, whose pins may have moved
    # The repair has already taken them off the nets that it changed.
    set nets [dict create]
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 0
    note $report "repair: [llength $changed] cells new or changed, $restored unchanged cells put back, [dict size $nets] nets of replaced cells unrouted"

    # Repair again on the extracted wires where the global routes' estimates left a miss
    # On the layout of run 57 the repair above reached +25.4 ps of setup by its estimates,
    # and the extracted layout -6.9 ps, on paths through delay cells that drive long wires.
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set setup_routed [worst_slack -max]
    set hold_routed [worst_slack -min]
    note $report [format "after repair on estimates: worst setup %.1f ps, worst hold %.1f ps" $setup_routed $hold_routed]
    if {$setup_routed < $setup_target || $hold_routed < $hold_target} {
        set routed_before [dict create]
        foreach inst [$block getInsts] {
            dict set routed_before [$inst getName] [[$inst getMaster] getName]
        }
        source $::env(ECO_ROUTED_REPAIR_TCL)
        set routed_changed 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $routed_before $name] || [dict get $routed_before $name] ne [[$inst getMaster] getName]} {
                incr routed_changed
            }
        }
        note $report "repair on extracted wires: $routed_changed cells new or changed"
    }
    set total 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr total
        }
    }
    note $report "changes: $total cells new or changed in both repairs"
    filler_placement $::env(FILL_CELLS)
    global_connect

    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    note $report [format "after repair: worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]
} else {
    note $report "no repair: no banned cell, and both margins hold at the new capacitance"
}

# Hand the layout to the final report of the flow
# Release the tie nets, and count the tie cells as the repairs left them
foreach name $held_ties {
    unset_dont_touch [get_nets $name]
}
set ties_after [tie_cells $block]
note $report "tie cells: $ties_before before, $ties_after after, [llength [tie_nets $block]] tie nets"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
close $report
