# Rerouting of the nets in the router's last violations, on the routed layout

set block [ord::get_db_block]

# Mend the router's last violations: the wires of each signal net in a violation are taken
# off, and those nets are routed again, for up to FLOW_ROUTE_CLEANUP_ROUNDS rounds
# Detailed routing can end with a few violations where the nets to a register file's pins
# meet its M4 supply rails at the pin edge (the router's DRT-9910); the layout then differs
# from a clean one only in those nets' wires. Rerouted alone, such a net met the same rail
# again (run 66), so the nets of the macro's pins within 1 um of the violation go with it.
proc route_violation_nets {report block} {
    set nets [dict create]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report]
    set sources {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> found]} {
            set sources [split [string trim $found] " "]
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            continue
        }
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ ""} $name]]
                }
                if {$net eq "NULL"} {
                    utl::error FLW 962 "Net $name of a routing violation is not in the layout."
                }
                if {[$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] $net
                }
            } elseif {[regexp {^inst:(.+)$} $source -> name]} {
                # A violation at a macro's pin: the nets of its pins within 1 um go too, so that
                # the router can take the pin's neighbours out of its way
                set inst [$block findInst [string map {\\ ""} $name]]
                if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                    continue
                }
                set reach [expr {round(1.0 * $dbu)}]
                set left [expr {round($x0 * $dbu) - $reach}]
                set right [expr {round($x1 * $dbu) + $reach}]
                set bottom [expr {round($y0 * $dbu) - $reach}]
                set top [expr {round($y1 * $dbu) + $reach}]
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    set box [$iterm getBBox]
                    if {[$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom && [$box yMin] <= $top} {
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    close $file
    return $nets
}
for {set round 1} {$round <= $::env(FLOW_ROUTE_CLEANUP_ROUNDS)} {incr round} {
    drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc_before_$round.rpt
    set nets [route_violation_nets $::env(REPORTS_DIR)/5_route_drc_before_$round.rpt $block]
    if {[dict size $nets] == 0} {
        break
    }
    puts "Route cleanup: round $round, [dict size $nets] nets in violations: [join [dict keys $nets] { }]"
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_cleanup_$round.rpt -verbose 0
}
