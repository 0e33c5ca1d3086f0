# Supply check

set block [ord::get_db_block]

# Stop on any supply pin left off its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open} {
    utl::error FLW 911 "$open supply pins are unconnected."
}

# Stop on a grid with pieces that reach no supply pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
puts "Supply check: every supply pin on its net, VDD and VSS grids connected"
