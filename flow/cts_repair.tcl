# Clock tree completion and port budgets

set block [ord::get_db_block]

# Give each memory a clock buffer of its own, fed from the net above its bank's register leaf
# A memory clock pin loads 25 fF, as much as about 40 register clock pins. Hung on a register
# leaf, it arrived 15 to 25 ps after that leaf's registers and set both the insertion delay
# and the skew of the tile. A copy of the leaf buffer beside the pin keeps it level with them.
set memories [dict create]
foreach iterm $::flow_memory_clocks {
    dict lappend memories [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name iterms} $memories {
    set macro [$block findInst $name]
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
    foreach iterm [[[$nearest findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        utl::error FLW 942 "The register leaf of bank $bank has no clock buffer to copy."
    }

    # Place the copy outside the halo, level with the clock pin on the macro's pin edge
    set pin_box [[lindex $iterms 0] getBBox]
    set macro_box [$macro getBBox]
    set halo [$macro getHalo]
    set master [$leaf_buffer getMaster]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {[$macro_box xMin] - [$halo xMin] - [$master getWidth]}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + [$halo xMax]}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    $buffer setLocation $buffer_x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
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
