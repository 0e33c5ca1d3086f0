# Metal-only ECO onto the spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/meco.txt w]
source $::env(MECO_PATCH)

proc note {text} {
    puts "MECO: $text"
    puts $::report $text
}

# Tell whether a net has wires or vias on the held layers
set held_layers $::env(MECO_HELD_LAYERS)
proc held_wiring {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set held 0
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        set layers {}
        if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            lappend layers [$decoder getLayer]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend layers [$via getBottomLayer] [$via getTopLayer]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            lappend layers [$via getBottomLayer] [$via getTopLayer]
        }
        foreach layer $layers {
            if {$layer ne "NULL" && [$layer getName] in $::held_layers} {
                set held 1
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $held
}

# Find the net that a patch signal names
proc named_net {signal} {
    global block
    lassign [split $signal :] kind name
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        pin {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 960 "Patch signal $signal: no instance."
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        }
        before {
            set port_net [[$block findBTerm $name] getNet]
            set net NULL
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm A] getNet]
                }
            }
        }
        after {
            set port_net [[$block findBTerm $name] getNet]
            set net NULL
            foreach iterm [$port_net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set net [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        default {
            utl::error FLW 961 "Patch signal $signal: unknown kind $kind."
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 962 "Patch signal $signal names no net."
    }
    return $net
}

# Place of a net, at its driver
proc net_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return [[[lindex [$net getITerms] 0] getInst] getLocation]
}

# List the nets that carry a net's signal through buffers and inverter pairs, with polarity
proc same_signals {net} {
    set found [dict create [$net getName] [list $net 0]]
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted depth
        if {$depth >= 4} {
            continue
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|HB|INV)} $master]} {
                continue
            }
            set flip [expr {$inverted ^ [string match INV* $master]}]
            set other [expr {[$iterm isOutputSignal] ? [[$inst findITerm A] getNet] : [[$inst findITerm Y] getNet]}]
            if {$other eq "NULL" || [dict exists $found [$other getName]]} {
                continue
            }
            dict set found [$other getName] [list $other $flip]
            lappend queue [list $other $flip [expr {$depth + 1}]]
        }
    }
    return [dict values $found]
}

# Choose where to tap a signal for a spare: the nearest net of the same polarity that carries
# no wire on the held layers, no port and no clock, since the tapped net is routed again
proc tap {signal inst} {
    lassign [$inst getLocation] x y
    set best ""
    foreach item [same_signals [named_net $signal]] {
        lassign $item net inverted
        if {$inverted || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK" || [held_wiring $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 963 "Patch signal $signal has no net to tap below the held layers."
    }
    return $best
}

# List the free spares of each function, found by name and by their tied inputs
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z]+(?:_[a-z]+)?)(?:_\d+)?$} [$inst getName] -> island function]} {
        continue
    }
    set function [regsub {_\d+$} $function ""]
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI QN}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] ? $net ne "NULL" : $net eq "NULL" || [$net getName] ne "spare_${island}_low"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $function $inst
    }
}
note "free spares: [join [lmap {function insts} $free {format "%s %d" $function [llength $insts]}] {, }]"

# Take the nearest free spare of each gate's function to the driver of its place net
set spare_of [dict create]
set output_of [dict create]
foreach {gate function place inputs sinks} $meco_gates {
    lassign [net_place [named_net $place]] x y
    set best ""
    foreach inst [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
        lassign [$inst getLocation] ix iy
        set distance [expr {hypot($ix - $x, $iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 964 "No free spare $function left for $gate."
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    dict set spare_of $gate $best
    note [format "%s: %s %s, %.1f um from its place" $gate [$best getName] [[$best getMaster] getName] [expr {$best_distance / 1000.0}]]
}

# Give each gate its output net
# The flop's QN already drives the next flop of its scan chain.
set changed [dict create]
foreach {gate function place inputs sinks} $meco_gates {
    set inst [dict get $spare_of $gate]
    $inst setDoNotTouch 0
    if {$function eq "flop"} {
        set net [[$inst findITerm QN] getNet]
    } else {
        set net [odb::dbNet_create $block meco_$gate]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                $iterm connect $net
            }
        }
    }
    dict set output_of $gate $net
    dict set changed [$net getName] $net
}

# Find every input's net before any pin moves
set connections {}
foreach {gate function place inputs sinks} $meco_gates {
    set inst [dict get $spare_of $gate]
    foreach {pin signal} $inputs {
        if {[string match gate:* $signal]} {
            set net [dict get $output_of [string range $signal 5 end]]
        } else {
            set net [tap $signal $inst]
        }
        lappend connections [$inst findITerm $pin] $net $signal
    }
}

# Move each input off its tie cell onto its signal
foreach {iterm net signal} $connections {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    dict set changed [$tie getName] $tie
    dict set changed [$net getName] $net
    note "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [$tie getName] -> [$net getName] ($signal)"
}

# Move the sinks onto the gates' outputs
set dropped {}
foreach {gate function place inputs sinks} $meco_gates {
    foreach sink $sinks {
        set slash [string last / $sink]
        set iterm [[$block findInst [string range $sink 0 [expr {$slash - 1}]]] findITerm [string range $sink [expr {$slash + 1}] end]]
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $output_of $gate]
        dict set changed [$old getName] $old
        lappend dropped $old
        note "$sink: [$old getName] -> [[dict get $output_of $gate] getName]"
    }
}

# Remove the nets left with a driver alone, and with them the dead gates' output wires
foreach net $dropped {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    if {[held_wiring $net]} {
        utl::error FLW 965 "Net [$net getName] to be removed has wires on the held layers."
    }
    note "[$net getName]: removed, [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) left without a load"
    dict unset changed [$net getName]
    $driver disconnect
    odb::dbNet_destroy $net
}

# Keep the used spares from later repairs
dict for {gate inst} $spare_of {
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Take the wires off every changed net, which are routed again below the held layers
set list [open $::env(RESULTS_DIR)/meco_nets.txt w]
dict for {name net} $changed {
    if {[held_wiring $net]} {
        utl::error FLW 966 "Changed net $name has wires on the held layers."
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $list $name
}
close $list
note "nets to route: [dict size $changed]"
close $report
write_def $::env(RESULTS_DIR)/6_0_patched.def
write_db $::env(RESULTS_DIR)/6_0_patched.odb
