# Clock tree completion and port budgets

set block [ord::get_db_block]

# Hang each memory clock pin on the leaf of the nearest register of its bank
foreach iterm $::flow_memory_clocks {
    set macro [$iterm getInst]
    set bank [string range [$macro getName] 0 [string last . [$macro getName]]]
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
        utl::error FLW 941 "No register of bank $bank to clock [$macro getName] from."
    }
    $iterm connect [[$nearest findITerm CLK] getNet]
}
puts "Clock tree: [llength $::flow_memory_clocks] memory clock pins on their bank's register leaf"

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
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against them
repair_timing_helper
detailed_placement
check_placement -verbose
