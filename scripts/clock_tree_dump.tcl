# Clock tree dump

read_db $::env(TREE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(TREE_OUT) w]
puts "Clock tree dump: $::env(TREE_ODB)"

proc centre {inst} {
    set box [$inst getBBox]
    return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Walk each clock from its port through buffers, inverters and clock gates
set nets 0
set sinks 0
foreach clock {core_clk fab_clk} {
    set queue [list [list [[$block findBTerm $clock] getNet] 0 "" ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net level gate driver
        set queue [lrange $queue 1 end]
        if {$driver eq ""} {
            puts $out "NET $clock [$net getName] $level port - 0 0 -"
        } else {
            puts $out "NET $clock [$net getName] $level [$driver getName] [[$driver getMaster] getName] [centre $driver] [expr {$gate eq "" ? "-" : $gate}]"
        }
        incr nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                set kind memory
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set kind gate
                lappend queue [list [output_net $inst] [expr {$level + 1}] [$inst getName] $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [output_net $inst] ne ""} {
                set kind buffer
                lappend queue [list [output_net $inst] [expr {$level + 1}] $gate $inst]
            } elseif {$pin eq "CLK"} {
                set kind register
                incr sinks
            } else {
                set kind other
            }
            puts $out "SINK $clock [$net getName] [$inst getName] $master $pin [centre $inst] $kind"
        }
    }
}
close $out
puts "Clock tree dump: $nets nets, $sinks register and latch clock pins"
