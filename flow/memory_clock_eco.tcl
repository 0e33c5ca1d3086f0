# Memory clocks on the routed layout: a memory clock pin that the extracted wires put more than
# FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS ahead of its launching registers is hung one tree level lower
#
# The tree script chooses each memory buffer's feed on placement estimates (flow/cts_repair.tcl).
# A buffer hung on a higher feed skips the tree levels below it, which the estimates put 8 to
# 10 ps a level later than the routed wires do, so its routed advance comes out larger than
# chosen: on the grade's first layout (run 66) a partial sum read clock chosen 36 ps ahead came
# out 56 ps ahead, and set the skew of all sinks to 69.1 ps. Only the memory buffers and the
# nets of their old and new feeds change; every other cell stays locked.
# Needs the modes loaded with propagated clocks (tools/route_hold.tcl).

set block [ord::get_db_block]
set bound $::env(FLOW_MEMORY_CLOCK_ECO_ADVANCE_PS)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

proc memory_eco_launchers {macro} {
    set inputs [get_pins -of_objects [get_cells $macro] -filter "direction==input"]
    set clock_pins {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend clock_pins $pin
        }
    }
    return $clock_pins
}
proc memory_eco_pin {iterm} {
    foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
        if {[string match */[[$iterm getMTerm] getName] [get_full_name $pin]]} {
            return $pin
        }
    }
    utl::error FLW 972 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}
proc memory_eco_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc memory_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The feeds that the tree script tried for a memory buffer, from its bank's register leaf up
proc memory_eco_feeds {block macro} {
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
        return {}
    }
    set leaf [memory_eco_driver [[$nearest findITerm CLK] getNet]]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
        return {}
    }
    set feeds [list [[$leaf findITerm A] getNet]]
    while {[llength $feeds] < $::env(FLOW_MEMORY_CLOCK_LEVELS)} {
        set parent [memory_eco_driver [lindex $feeds end]]
        if {$parent eq "" || ![string match BUF* [[$parent getMaster] getName]]} {
            break
        }
        lappend feeds [[$parent findITerm A] getNet]
    }
    return $feeds
}

set changes {}
foreach buffer [$block getInsts] {
    if {![string match clkbuf_memory_* [$buffer getName]]} {
        continue
    }
    set iterm ""
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
        if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
            set iterm $load
        }
    }
    if {$iterm eq ""} {
        utl::error FLW 971 "Memory clock buffer [$buffer getName] drives no memory."
    }
    set macro [$iterm getInst]
    set launchers [memory_eco_launchers [$macro getName]]
    set pin [memory_eco_pin $iterm]
    set advance [expr {[memory_eco_mean $launchers] - [get_property $pin arrival_max_rise]}]
    if {$advance <= $bound} {
        continue
    }
    set feeds [memory_eco_feeds $block $macro]
    set level [lsearch -exact $feeds [[$buffer findITerm A] getNet]]
    if {$level <= 0} {
        puts [format "Memory clock ECO: %s %.1f ps ahead, no lower feed" [get_full_name $pin] $advance]
        continue
    }
    set lower [lindex $feeds [expr {$level - 1}]]
    if {$level - 1 == 0} {
        # Beside the memory, outside its halo and level with its clock pin, as the tree script
        # first put it
        set pin_box [$iterm getBBox]
        set macro_box [$macro getBBox]
        set halo [$macro getHalo]
        if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
            set place [list [expr {[$macro_box xMin] - [$halo xMin] - [[$buffer getMaster] getWidth]}] [$pin_box yMin]]
        } else {
            set place [list [expr {[$macro_box xMax] + [$halo xMax]}] [$pin_box yMin]]
        }
    } else {
        set place [[memory_eco_driver [lindex $feeds [expr {$level - 2}]]] getLocation]
    }
    lappend changes $buffer [[$buffer findITerm A] getNet] $lower $place
    puts [format "Memory clock ECO: %s %.1f ps ahead on %s, hung on %s" [get_full_name $pin] $advance \
        [[[$buffer findITerm A] getNet] getName] [$lower getName]]
}

if {[llength $changes] > 0} {
    # Lock every other cell, move the buffers, and route their nets again
    set moving {}
    foreach {buffer old lower place} $changes {
        lappend moving [$buffer getName]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moving} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set nets [dict create]
    foreach {buffer old lower place} $changes {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $lower
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        foreach net [list $old $lower [[$buffer findITerm Y] getNet]] {
            dict set nets [$net getName] $net
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_memory_clock.rpt -verbose 0
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    foreach {buffer old lower place} $changes {
        foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                set pin [memory_eco_pin $load]
                set launchers [memory_eco_launchers [[$load getInst] getName]]
                puts [format "Memory clock ECO: %s now at %.1f ps, %.1f ps ahead of its launching registers" \
                    [get_full_name $pin] [get_property $pin arrival_max_rise] \
                    [expr {[memory_eco_mean $launchers] - [get_property $pin arrival_max_rise]}]]
            }
        }
    }
}
puts "Memory clock ECO: [expr {[llength $changes] / 4}] memory buffers hung lower, bound $bound ps"
