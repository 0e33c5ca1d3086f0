# Test mode select repair

# Repair the nets of the test mode's static selects as timed nets
# The test mode's select is a constant in every mode, so the layout tool computes no slew on
# its nets, and its repairs leave such a net on whatever driver the setup repair gave it
# (run 74: an INVxp67 on 90 um, 552 ps at SS). Sign-off limits that slew all the same. The
# case analysis is lifted in the functional mode for one design repair, so that the nets are
# timed from the port's driving cell. FLOW_STATIC_SELECTS_ONLY=1 repairs the selects' nets
# alone, on wires estimated again; without it the whole design is repaired, on the wires of
# the last estimate, which has none on the selects' nets (runs/31_scan_en_tree.rst).
proc repair_static_selects {} {
    set ports [get_ports $::env(FLOW_STATIC_SELECTS)]
    set_mode func
    unset_case_analysis $ports
    if {[info exists ::env(FLOW_STATIC_SELECTS_ONLY)] && $::env(FLOW_STATIC_SELECTS_ONLY) eq "1"} {
        repair_select_nets_only
    } else {
        repair_design
    }
    set_case_analysis 0 $ports
    puts "Static selects: $::env(FLOW_STATIC_SELECTS) repaired as timed nets"
}

# Find the nets of the selects' ports and of their buffer and inverter trees
proc select_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port $::env(FLOW_STATIC_SELECTS) {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            utl::error FLW 980 "No net on the static select port $port."
        }
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            dict set nets $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
                if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![dict exists $nets [$output getNet]]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [dict keys $nets]
}

# Repair the selects' nets alone
# The layout tool gives no wire to a net that is constant when the parasitics are estimated,
# so the parasitics are estimated again with the case analysis lifted, from the global routes
# where the stage has them. The tool's design repair has no option that names nets, and on
# the whole design it also rebuffers every other net over a limit, scan_en's tree among them,
# which is timed in the flow's functional mode. Every other signal net is therefore marked
# dont_touch for the repair, and exactly the marks set here are lifted again, also when the
# repair fails.
proc repair_select_nets_only {} {
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }

    set selects [select_nets]
    set keep {}
    foreach net $selects {
        dict set keep $net 1
    }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $keep $net]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "Static selects: [llength $held] other nets held while the [llength $selects] nets of $::env(FLOW_STATIC_SELECTS) are repaired"

    set failed [catch {repair_design} message options]
    foreach net $held {
        $net setDoNotTouch 0
    }
    if {$failed} {
        return -options $options $message
    }
}
