# Clock tree completion and port budgets

set block [ord::get_db_block]

# Give each memory clock pin a buffer of its own, fed from the net above its bank's register leaf
# A memory clock pin loads 25 fF, as much as about 40 register clock pins. Hung on a register
# leaf, it arrived 15 to 25 ps after that leaf's registers and set both the insertion delay
# and the skew of the tile. A buffer of the full leaf's size beside each pin keeps it level
# with them. Copying the nearest leaf buffer instead took a BUFx4 or BUFx6f wherever that leaf
# was lightly loaded, which made two memories the latest sinks by 20 ps.
set memory_buffer [[ord::get_db] findMaster $::env(FLOW_MEMORY_CLOCK_BUFFER)]
if {$memory_buffer eq "NULL"} {
    utl::error FLW 943 "No clock buffer cell $::env(FLOW_MEMORY_CLOCK_BUFFER)."
}
set count 0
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

# Repair setup and hold against them
repair_timing_helper
detailed_placement
check_placement -verbose
