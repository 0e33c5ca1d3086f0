# Clock tree completion and port budgets

set block [ord::get_db_block]

# Give each memory clock pin a buffer of its own, fed from the net above its bank's register leaf
# A memory clock pin loads 25 fF, as much as about 40 register clock pins. Hung on a register
# leaf, it arrived 15 to 25 ps after that leaf's registers and set both the insertion delay
# and the skew of the tile. Copying the nearest leaf buffer instead took a BUFx4 or BUFx6f
# wherever that leaf was lightly loaded, which made two memories the latest sinks by 20 ps.
# The buffer's cell is FLOW_MEMORY_CLOCK_BUFFER, sized for the one pin and the wire to it,
# since the feed below chooses its arrival.
set memory_buffer [[ord::get_db] findMaster $::env(FLOW_MEMORY_CLOCK_BUFFER)]
if {$memory_buffer eq "NULL"} {
    utl::error FLW 943 "No clock buffer cell $::env(FLOW_MEMORY_CLOCK_BUFFER)."
}
set count 0
set memory_buffers {}
foreach iterm $::flow_memory_clocks {
    set macro [$iterm getInst]
    set name [$macro getName]
    set bank [string range $name 0 [string last . $name]]
    lassign [$macro getLocation] x y
    set nearest ""
    set best 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [string first $bank [$inst getName]] != 0} {
            continue
        }
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        utl::error FLW 941 "No register of bank $bank to clock $name from."
    }
    set leaf_buffer ""
    foreach leaf_iterm [[[$nearest findITerm CLK] getNet] getITerms] {
        if {[$leaf_iterm isOutputSignal]} {
            set leaf_buffer [$leaf_iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        utl::error FLW 942 "The register leaf of bank $bank has no clock buffer to feed from."
    }

    # Place the buffer outside the halo, level with the clock pin on the macro's pin edge
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set halo [$macro getHalo]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {[$macro_box xMin] - [$halo xMin] - [$memory_buffer getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [$halo xMax]}]
    }
    set buffer [odb::dbInst_create $block $memory_buffer clkbuf_memory_$count]
    $buffer setLocation $buffer_x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend memory_buffers $buffer $iterm
    incr count
}
global_connect
puts "Clock tree: $count memory clock buffers beside [llength $::flow_memory_clocks] memory clock pins"

# Keep the trunk from the southwest pin on M6 and M7
set root [[$block findBTerm core_clk] getNet]
set trunk [list $root]
foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE" && [regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend trunk [$output getNet]
            }
        }
    }
}
foreach net $trunk {
    set_net_routing -layers M6-M7 [$net getName]
}
puts "Clock tree: [llength $trunk] trunk nets on M6 and M7"

# Read the constraints again so that port delays count from the mean clock arrival
source flow/modes.tcl
estimate_parasitics -placement

# Clock each memory ahead of the registers that launch into it
# The memories ask 50 ps of hold at every corner, and clocked level with the tree they took
# about 1,000 hold buffers at their inputs. Their input paths have over 450 ps of setup slack
# and their outputs 218 ps of clock to output, so each memory buffer is tried on the feed of
# its bank's register leaf and up to FLOW_MEMORY_CLOCK_LEVELS - 1 tree levels higher, and keeps the feed whose
# slow-corner arrival comes nearest FLOW_MEMORY_CLOCK_ADVANCE_PS ahead of the mean arrival at
# its launching registers. Hung higher, the buffer stands beside the tree buffer that feeds it
# and drives the long wire to the memory itself. Left beside the memory, that wire loaded the
# upper tree and made every register below it 10 to 15 ps later.
set advance $::env(FLOW_MEMORY_CLOCK_ADVANCE_PS)
set launchers [dict create]
set candidates [dict create]
foreach {buffer iterm} $memory_buffers {
    set macro [[$iterm getInst] getName]
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
    set clock_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend clock_pins $pin
        }
    }
    if {![llength $clock_pins]} {
        utl::error FLW 944 "No register launches into $macro."
    }
    dict set launchers $buffer $clock_pins
}
proc memory_pin {iterm} {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[string match */[[$iterm getMTerm] getName] [get_full_name $pin]]} {
            return $pin
        }
    }
    utl::error FLW 945 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Try every feed, then keep the nearest
set levels $::env(FLOW_MEMORY_CLOCK_LEVELS)
foreach {buffer iterm} $memory_buffers {
    set feeds [list [[$buffer findITerm A] getNet]]
    set places [list [$buffer getLocation]]
    while {[llength $feeds] < $levels} {
        set parent ""
        foreach feed_iterm [[lindex $feeds end] getITerms] {
            if {[$feed_iterm isOutputSignal]} {
                set parent [$feed_iterm getInst]
            }
        }
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        lappend feeds [[$parent findITerm A] getNet]
        lappend places [$parent getLocation]
    }
    dict set candidates $buffer [list $feeds $places]
}
proc hang_memory_buffer {buffer feed place} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    $buffer setLocation {*}$place
}
set trials [dict create]
for {set level 0} {$level < $levels} {incr level} {
    foreach {buffer iterm} $memory_buffers {
        lassign [dict get $candidates $buffer] feeds places
        set index [expr {min($level, [llength $feeds] - 1)}]
        hang_memory_buffer $buffer [lindex $feeds $index] [lindex $places $index]
    }
    estimate_parasitics -placement
    foreach {buffer iterm} $memory_buffers {
        set target [expr {[mean_arrival [dict get $launchers $buffer]] - $advance}]
        dict lappend trials $buffer [expr {abs([get_property [memory_pin $iterm] arrival_max_rise] - $target)}]
    }
}
foreach {buffer iterm} $memory_buffers {
    lassign [dict get $candidates $buffer] feeds places
    set errors [dict get $trials $buffer]
    set best [lsearch -exact $errors [tcl::mathfunc::min {*}$errors]]
    set best [expr {min($best, [llength $feeds] - 1)}]
    hang_memory_buffer $buffer [lindex $feeds $best] [lindex $places $best]
}
estimate_parasitics -placement
foreach {buffer iterm} $memory_buffers {
    set memory_pin [memory_pin $iterm]
    puts [format "Clock tree: %s at %.1f ps, its launching registers at %.1f ps, fed from %s" \
        [get_full_name $memory_pin] [get_property $memory_pin arrival_max_rise] \
        [mean_arrival [dict get $launchers $buffer]] [[[$buffer findITerm A] getNet] getName]]
}

# Repair setup and hold against them, padding hold only where it misses the margin
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)

# Buffer wires over FLOW_MAX_WIRE_LENGTH um, where a build sets it
# The layout tool computes no slew on a net that carries no timed path, such as the test
# mode's select, which is a constant in every mode; its repairs then leave such a net on a
# small driver however long it runs. Sign-off still limits its slew.
if {[info exists ::env(FLOW_MAX_WIRE_LENGTH)] && $::env(FLOW_MAX_WIRE_LENGTH) ne ""} {
    repair_design -max_wire_length $::env(FLOW_MAX_WIRE_LENGTH)
}

# Repair the test mode's static selects, where a build names them (flow/static_selects.tcl)
if {[info exists ::env(FLOW_STATIC_SELECTS)] && $::env(FLOW_STATIC_SELECTS) ne ""} {
    source flow/static_selects.tcl
    repair_static_selects
}

detailed_placement
check_placement -verbose
