# Link registers

# Find the scan flops that a net reaches through a few gates, forward from an input
# port or backward from an output port
proc link_flops {net forward depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$forward == [$iterm isOutputSignal]} {
            continue
        }
        if {[string match SDF* $master]} {
            if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
            continue
        }
        if {$depth == 0 || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach next [$inst getITerms] {
            if {[$next isOutputSignal] == $forward && [$next getNet] ne "NULL" && [[$next getMTerm] getSigType] eq "SIGNAL"} {
                lappend found {*}[link_flops [$next getNet] $forward [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Name the link registers of each fill_* and drain_* port
# A flop that serves ports of both links (the core reset's synchronizer, which gates fill_ready
# and drain_valid) can't sit at both pins. It is kept at the ports that the plan's rule names:
# the fill_* inputs and the drain_* outputs.
proc link_registers {block} {
    set found {}
    set links {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(fill|drain)_} $name link] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set insts [lsort -unique [link_flops [$bterm getNet] $forward 3]]
        dict set found $bterm $insts
        foreach inst $insts {
            dict lappend links [$inst getName] $link
        }
    }
    dict for {bterm insts} $found {
        set name [$bterm getName]
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        if {([string match fill_* $name] && $forward) || ([string match drain_* $name] && !$forward)} {
            continue
        }
        set kept {}
        foreach inst $insts {
            if {[llength [lsort -unique [dict get $links [$inst getName]]]] == 1} {
                lappend kept $inst
            }
        }
        dict set found $bterm $kept
    }
    return $found
}
