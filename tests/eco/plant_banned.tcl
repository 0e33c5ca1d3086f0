# Banned cells planted in the frozen layout

read_db $::env(ECO_TRIAL_FROZEN)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List the pin names of a master
proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return [lsort $names]
}

# Return the banned xp33 twin of a small logic cell, or nothing
# Only the drives that the ECO picks from are planted, because a placer would have put an
# xp33 cell only where one of them serves.
proc banned_twin {db master} {
    if {![regexp {^(\w+?)x(p5|p67|1)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base drive flavour]} {
        return ""
    }
    set twin [$db findMaster ${base}xp33_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        return ""
    }
    if {[pin_names $master] ne [pin_names $twin]} {
        return ""
    }
    return $twin
}

# Return the first allowed cell that the ECO will put in place of an xp33 cell
proc replacement {db twin} {
    foreach drive {xp5 xp67 x1} {
        set master [$db findMaster [string map [list xp33 $drive] [$twin getName]]]
        if {$master ne "NULL"} {
            return $master
        }
    }
    return ""
}

# Collect every placed logic cell off the clock nets, and the cells that fill cannot replace
set candidates {}
set flops {}
set solid [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] ne "CORE_SPACER"} {
        dict set solid "[$box yMin] [$box xMin]" $inst
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {[string match SDFHx2_ASAP7_75t_* [$master getName]]} {
        lappend flops [list [$inst getName] $inst]
    } elseif {!$clocked && [banned_twin $db $master] ne ""} {
        lappend candidates [list [$inst getName] $inst]
    }
}
set candidates [lsort -index 0 $candidates]
set flops [lsort -index 0 $flops]
puts "plant: [llength $candidates] logic cells with an xp33 twin, [llength $flops] x2 scan flops"

# Split the core into tiles, five across and four high
set core [$block getCoreArea]
set columns 5
set rows 4
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

# Return the tile that holds a cell
proc tile {inst core tile_width tile_height columns} {
    set box [$inst getBBox]
    set column [expr {min($columns - 1, int(([$box xMin] - [$core xMin]) / $tile_width))}]
    set row [expr {int(([$box yMin] - [$core yMin]) / $tile_height)}]
    return [expr {$row * $columns + $column}]
}

# Pick the first candidate by name in each tile
set planted {}
set chosen [dict create]
set taken [dict create]
foreach entry $candidates {
    set inst [lindex $entry 1]
    set index [tile $inst $core $tile_width $tile_height $columns]
    if {![dict exists $taken $index]} {
        dict set taken $index [lindex $entry 0]
        dict set chosen [lindex $entry 0] 1
        lappend planted [list $inst [banned_twin $db [$inst getMaster]] 0]
    }
}
if {[llength $planted] != $columns * $rows} {
    utl::error FLW 961 "Only [llength $planted] of [expr {$columns * $rows}] tiles hold a cell with an xp33 twin."
}

# Pick one cell in each half of the die whose replacement is wider than its banned twin
# The twin is moved flush against a right-hand neighbour that fill cannot replace, as a placer
# packs an xp33 cell, so that the ECO must legalize the wider cell that replaces it. Only cells
# with their origin on the left (R0, MX) are taken, because a swapped master keeps the origin
# and the replacement then grows to the right.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halves [dict create]
foreach entry $candidates {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set half [expr {[$box xMin] < $middle ? "west" : "east"}]
    if {[dict exists $halves $half] || [dict exists $chosen [lindex $entry 0]]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MX}} {
        continue
    }
    set twin [banned_twin $db [$inst getMaster]]
    set wider [replacement $db $twin]
    if {$wider eq "" || [$wider getWidth] <= [$twin getWidth]} {
        continue
    }
    if {![dict exists $solid "[$box yMin] [$box xMax]"]} {
        continue
    }
    dict set halves $half [lindex $entry 0]
    lappend planted [list $inst $twin [expr {[$box dx] - [$twin getWidth]}]]
}
if {[dict size $halves] != 2} {
    utl::error FLW 962 "A cell with a wider replacement and a neighbour beside it was found in [dict size $halves] half of the die, not both."
}

# Pick the first x2 scan flop by name in each half of the die
# Since release 1.1 the routed layout keeps no SLVT scan flop, so the picks may be RVT or LVT.
set flop_halves [dict create]
set slvt_x1 [$db findMaster SDFHx1_ASAP7_75t_SL]
foreach entry $flops {
    set inst [lindex $entry 1]
    set half [expr {[[$inst getBBox] xMin] < $middle ? "west" : "east"}]
    if {![dict exists $flop_halves $half]} {
        dict set flop_halves $half [lindex $entry 0]
        lappend planted [list $inst $slvt_x1 0]
    }
}
if {[dict size $flop_halves] != 2} {
    utl::error FLW 963 "Found x2 scan flops in [dict size $flop_halves] half of the die, not both."
}

# Swap each pick to its banned twin and list it
set list [open $::env(REPORTS_DIR)/planted.txt w]
puts $list "# instance original banned x_um y_um shift_um"
foreach entry $planted {
    lassign $entry inst banned shift
    set original [[$inst getMaster] getName]
    set right [[$inst getBBox] xMax]
    $inst swapMaster $banned
    if {$shift > 0} {
        set location [$inst getLocation]
        $inst setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
        if {[[$inst getBBox] xMax] != $right} {
            utl::error FLW 964 "[$inst getName] does not end where its original cell ended."
        }
    }
    set box [$inst getBBox]
    set line [format "%s %s %s %.3f %.3f %.3f" [$inst getName] $original [$banned getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double($shift) / $dbu}]]
    puts $list $line
    puts "plant: $line"
}
close $list
puts "plant: [llength $planted] cells swapped to banned twins"

# Write the planted layout as the trial's start
write_db $::env(RESULTS_DIR)/6_0_frozen.odb
