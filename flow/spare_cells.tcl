# Spare cell islands

# Share the island state with the procs below, since the flow sources this file inside a proc
global block rows row_at row_height busy island_width masters spare_cells islands scan_enable core_clock reach lower_cells upper_cells
set db [ord::get_db]
set masters [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {$::env(FLOW_SPARE_REACH) * $dbu}]
set pitch [expr {round($::env(FLOW_SPARE_PITCH) * $dbu)}]

# Island contents: function, cell
# Every gate is RVT, as most of the layout is, since a metal change cannot alter a threshold.
set spare_cells {
    tie_low TIELOx1_ASAP7_75t_R
    tie_high TIEHIx1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    nand_0 NAND2xp5_ASAP7_75t_R
    nand_1 NAND2xp5_ASAP7_75t_R
    nor_0 NOR2xp67_ASAP7_75t_R
    nor_1 NOR2xp67_ASAP7_75t_R
    aoi AOI21xp5_ASAP7_75t_R
    oai OAI21xp5_ASAP7_75t_R
    xor XOR2xp5_ASAP7_75t_R
    mux AO22x1_ASAP7_75t_R
    delay HB1xp67_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set total_width 0
foreach {function cell} $spare_cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        utl::error FLW 950 "No spare cell $cell."
    }
    dict set masters $function $master
    incr total_width [$master getWidth]
}

# Split each island over two rows, to fit the 4 um pin channels between the memories
set lower_cells {}
set upper_cells {}
set lower_width 0
foreach {function cell} $spare_cells {
    set width [[dict get $masters $function] getWidth]
    if {2 * ($lower_width + $width) <= $total_width + $width} {
        lappend lower_cells $function
        incr lower_width $width
    } else {
        lappend upper_cells $function
    }
}
set island_width [expr {max($lower_width, $total_width - $lower_width)}]

# Collect the rows and the spans already taken on each
# Taps, macros and placement blockages are obstacles. Other cells are still at their first
# global placement and move around the islands later.
set rows {}
set row_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend row_at [$box yMin] [expr {[llength $rows] - 1}]
}
set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
set busy [dict create]
proc take {x0 y0 x1 y1} {
    global busy row_height
    set first [expr {$y0 - ($y0 % $row_height)}]
    for {set y $first} {$y < $y1} {incr y $row_height} {
        dict lappend busy $y [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Tell whether a span is free on some row segment at a height
proc fits {y left width} {
    global rows row_at busy
    if {![dict exists $row_at $y]} {
        return 0
    }
    set inside 0
    foreach index [dict get $row_at $y] {
        lassign [lindex $rows $index] row x0 y0 x1 y1
        if {$left >= $x0 && $left + $width <= $x1} {
            set inside 1
        }
    }
    if {!$inside || ![dict exists $busy $y]} {
        return $inside
    }
    foreach span [dict get $busy $y] {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Find the place nearest a point where an island fits on two rows, one above the other
proc island_site {x y} {
    global rows row_height island_width
    set best ""
    set best_distance 0
    foreach entry [lsort -real -index 0 [lmap entry $rows {list [expr {abs([lindex $entry 2] + $row_height - $y)}] {*}$entry}]] {
        lassign $entry dy row x0 y0 x1 y1
        if {$best ne "" && $dy >= $best_distance} {
            break
        }
        set site [[$row getSite] getWidth]
        set start [expr {$x0 + max(0, round(double($x - $island_width / 2 - $x0) / $site)) * $site}]
        for {set step 0} {$start - $step * $site >= $x0 || $start + $step * $site + $island_width <= $x1} {incr step} {
            set found ""
            foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {[fits $y0 $left $island_width] && [fits [expr {$y0 + $row_height}] $left $island_width]} {
                    set found $left
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {hypot($found + $island_width / 2 - $x, $dy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $row $found]
                    set best_distance $distance
                }
                break
            }
        }
    }
    return $best
}

# Place an island of spares and tie its inputs low
# Gate inputs are tied to the island's own tie cell and outputs are left open. The flop is
# clocked from the core clock port, so that the tree builder takes it as a sink, and scan
# stitching then puts it on a chain.
set islands {}
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
proc place_island {x y why} {
    global block masters spare_cells islands scan_enable core_clock island_width
    set site [island_site $x $y]
    if {$site eq ""} {
        utl::error FLW 951 "No row has room for a spare island near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])."
    }
    lassign $site row left
    set index [llength $islands]
    set low [odb::dbNet_create $block spare_${index}_low]
    set row_box [$row getBBox]
    set lower [$row_box yMin]
    set box [list $left $lower [expr {$left + $island_width}] [expr {$lower + 2 * $::row_height}]]
    set orients [list [$row getOrient] [expr {[$row getOrient] eq "R0" ? "MX" : "R0"}]]
    foreach functions [list $::lower_cells $::upper_cells] orient $orients y [list $lower [expr {$lower + $::row_height}]] {
        set x $left
        foreach function $functions {
            set inst [odb::dbInst_create $block [dict get $masters $function] spare_${index}_$function]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal]} {
                    if {$function eq "tie_low"} {
                        $iterm connect $low
                    }
                } elseif {[[$iterm getMTerm] getName] ni {CLK SE SI}} {
                    $iterm connect $low
                }
            }
            if {$function eq "flop"} {
                [$inst findITerm CLK] connect $core_clock
                [$inst findITerm SE] connect $scan_enable
            } else {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    take {*}$box
    lappend islands [list $index {*}$box $why]
}

# Islands on a grid over the core
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines [expr {max(1, round(double([$core dy]) / $pitch))}]
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
        place_island $x $y grid
    }
}
set grid_islands [llength $islands]

# Add islands beside the control logic, at the centre of each group's cells
foreach {group patterns} {
    sequencer {u_seq.*}
    registers {u_ahb.* u_cdc.*}
    input_scoreboard {u_input.u_scoreboard.*}
    weight_scoreboard {u_weight.u_scoreboard.*}
    psum_scoreboard {u_psum.u_scoreboard.*}
} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] ix iy
                incr sum_x $ix
                incr sum_y $iy
                incr count
                break
            }
        }
    }
    if {!$count} {
        utl::error FLW 952 "No cell of $group to put a spare island beside."
    }
    place_island [expr {$sum_x / $count}] [expr {$sum_y / $count}] $group
}

# Add islands along the link registers, below the north band at half the grid pitch
# A fix at a router link has the port's 380 or 425 ps budget to work in, so its spares must
# stand near the link flops.
source flow/link_flops.tcl
set band_bottom [expr {[$core yMax] - round($::env(FLOW_LINK_BAND) * $dbu)}]
foreach link {fill drain} {
    set xs {}
    dict for {bterm insts} [link_registers $block] {
        if {[string match ${link}_* [$bterm getName]]} {
            foreach inst $insts {
                lappend xs [lindex [$inst getLocation] 0]
            }
        }
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set count [expr {max(1, round(double($x1 - $x0) / ($pitch / 2)))}]
    for {set step 0} {$step < $count} {incr step} {
        set x [expr {$x0 + ($step + 0.5) * ($x1 - $x0) / $count}]
        place_island $x [expr {$band_bottom - round(2.0 * $dbu)}] ${link}_link
    }
}

# Fill what the rest left out of reach, at the first point of a row found uncovered
# Rows cut around the macros leave strips that the grid's nearest island may not reach. The
# points are 1 um apart along every fourth row, and an island must reach them with 1.5 um to
# spare, so that the coverage check's finer points are reached too.
proc reaches {island x y} {
    global reach
    lassign $island index x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    expr {hypot($dx, $dy) <= $reach - 1500}
}
set points {}
set step [expr {round(1.0 * $dbu)}]
foreach y [lsort -integer [dict keys $row_at]] {
    if {($y / $row_height) % 4} {
        continue
    }
    foreach index [dict get $row_at $y] {
        lassign [lindex $rows $index] row x0 y0 x1 y1
        for {set x $x0} {$x <= $x1} {incr x $step} {
            set covered 0
            foreach island $islands {
                if {[reaches $island $x [expr {$y + $row_height / 2}]]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend points [list $x [expr {$y + $row_height / 2}]]
            }
        }
    }
}
set filled 0
while {[llength $points]} {
    if {$filled >= 40} {
        utl::error FLW 953 "Spare islands: [llength $points] points still out of reach after $filled added islands."
    }
    place_island {*}[lindex $points 0] gap
    incr filled
    set island [lindex $islands end]
    set left {}
    foreach point $points {
        if {![reaches $island {*}$point]} {
            lappend left $point
        }
    }
    set points $left
}

# Report the islands
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
foreach island $islands {
    lassign $island index x0 y0 x1 y1 why
    puts $report [format "island %d %.3f %.3f %.3f %.3f %s" $index [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $why]
}
close $report
global_connect
set cells [expr {[llength $islands] * [llength $spare_cells] / 2}]
puts "Spare cells: [llength $islands] islands ($grid_islands on the grid, $filled filling gaps), $cells cells"

# Stitch the scan chains, spare flops among them
source flow/scan_stitch.tcl
