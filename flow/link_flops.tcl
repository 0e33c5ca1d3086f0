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
proc link_registers {block} {
    set found {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(fill|drain)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        dict set found $bterm [lsort -unique [link_flops [$bterm getNet] $forward 3]]
    }
    return $found
}
