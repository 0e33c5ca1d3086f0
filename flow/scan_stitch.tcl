# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(FLOW_SCAN_CHAINS)
set strip [expr {round($::env(FLOW_SCAN_STRIP) * $dbu)}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Name the clock port behind a clock net, through clock gates and buffers
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the scan flop that drives a flop's data pin, through buffers and inverters
proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Order flops along vertical strips, up one strip and down the next
proc by_location {flops strip} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Name the clock gate that drives a flop's clock net, or "" for the clock tree itself
proc clock_gate {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Order flops by clock gate, the gates' groups from west to east, each group along the strips
# Hops between flops under different gates carried most of the hold buffers, because the
# gates' subtrees reach their flops up to 26 ps apart.
proc by_gate {flops strip} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [clock_gate $inst] $inst
    }
    set keyed {}
    dict for {gate members} $groups {
        set sum 0
        foreach inst $members {
            incr sum [lindex [$inst getLocation] 0]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend order {*}[by_location [lindex $item 1] $strip]
    }
    return $order
}

# Make a net for an output pin that has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] scan_[$inst getId]_$pin]
        $iterm connect $net
    }
    return $net
}

# Sort the scan flops by clock domain
set clock_of [dict create]
set domains [dict create fab_clk {} core_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $clock]} {
        utl::error FLW 931 "Scan flop [$inst getName] is clocked from '$clock', not from a clock port."
    }
    dict lappend domains $clock $inst
    dict set clock_of $inst $clock
}

# Order the fabric domain first, then the core domain, so at most one chain changes clock
set order [concat [by_gate [dict get $domains fab_clk] $strip] [by_gate [dict get $domains core_clk] $strip]]
set gate_of [dict create]
foreach inst $order {
    dict set gate_of $inst [clock_gate $inst]
}
set total [llength $order]
if {$total < $chains} {
    utl::error FLW 932 "Only $total scan flops for $chains chains."
}

# Cut the order into chains whose lengths differ by one flop at most
# No chain may end on a synchronizer's first stage, found by name or by data from the other
# clock, so the nearest other flop takes the last place.
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {$start + $base + ($chain < $extra) - 1}]
    for {set last $end} {$last >= $start} {incr last -1} {
        set flop [lindex $order $last]
        set source [data_source $flop]
        set foreign [expr {$source ne "" && [dict get $clock_of $source] ne [dict get $clock_of $flop]}]
        if {!$foreign && ![string match $::env(FLOW_SYNC_FIRST_STAGES) [$flop getName]]} {
            break
        }
    }
    if {$last < $start} {
        utl::error FLW 933 "Chain $chain holds only first stages of synchronizers."
    }
    if {$last < $end} {
        set order [linsert [lreplace $order $last $last] $end $flop]
    }
    lappend members [lrange $order $start $end]
    set start [expr {$end + 1}]
}

# Nor may a synchronizer's first stage feed a lockup latch: where one is the last of its clock
# and clock gate within a chain, it swaps places with the nearest flop before it of the same
# clock and gate. Stitched by location, the 1.2 GHz grade's first layout with glb_tile's pins
# put both reset synchronizers' first stages of the crossing before a latch (run 73), which
# sign-off's crossings check fails.
proc first_stage {flop clock_of} {
    set source [data_source $flop]
    set foreign [expr {$source ne "" && [dict get $clock_of $source] ne [dict get $clock_of $flop]}]
    return [expr {$foreign || [string match $::env(FLOW_SYNC_FIRST_STAGES) [$flop getName]]}]
}
set swapped 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set list [lindex $members $chain]
    set count [llength $list]
    for {set index 0} {$index < $count - 1} {incr index} {
        set flop [lindex $list $index]
        set next [lindex $list [expr {$index + 1}]]
        set group [list [dict get $clock_of $flop] [dict get $gate_of $flop]]
        if {$group eq [list [dict get $clock_of $next] [dict get $gate_of $next]] || ![first_stage $flop $clock_of]} {
            continue
        }
        for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
            set candidate [lindex $list $other]
            if {$group ne [list [dict get $clock_of $candidate] [dict get $gate_of $candidate]]} {
                set other -1
                break
            }
            if {![first_stage $candidate $clock_of]} {
                break
            }
        }
        if {$other < 0} {
            utl::error FLW 934 "Chain $chain has no flop of the clock and gate of [$flop getName] to take its place before a lockup latch."
        }
        set list [lreplace [lreplace $list $index $index $candidate] $other $other $flop]
        incr swapped
    }
    lset members $chain $list
}
puts "Scan: $swapped synchronizer first stages moved off a lockup latch"

# Stitch each chain from its scan input to its scan output
# A lockup latch, open while the launching clock is low, follows the last flop of each clock
# and of each gate's group. Which gates' subtrees arrive too far apart for the hold margin is
# known only once the tree is built, and a latch costs no more than the hold buffer that most
# of these hops would otherwise take.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
set gate_lockups 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_$chain]
        $port connect $net
    }
    set previous ""
    foreach inst [lindex $members $chain] {
        set other_clock [expr {$previous ne "" && [dict get $clock_of $previous] ne [dict get $clock_of $inst]}]
        set other_gate [expr {$previous ne "" && [dict get $gate_of $previous] ne [dict get $gate_of $inst]}]
        if {$other_clock || $other_gate} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
            incr gate_lockups [expr {!$other_clock}]
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN]
        set previous $inst
    }

    # Replace the tie cell on the scan output by a buffer from the last flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        if {![llength [$tied getBTerms]]} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
    }
    set output [odb::dbNet_create $block scan_out_$chain]
    $port connect $output
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED

    set flops [lindex $members $chain]
    lappend lengths [llength $flops]
    puts $report "chain $chain length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report
global_connect

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "Scan chains: $chains chains of $shortest to $longest flops, $lockups lockup latches ($gate_lockups between clock gates), $total flops"
