# Static select nets and the long wire buffers

proc fail {message} {
    puts "FAIL static nets: $message"
    exit 1
}

proc progress {message} {
    puts "Static nets: $message"
    flush stdout
}

# Check the inputs
foreach name {STATIC_LEFS STATIC_SLOW_LIBS STATIC_TYPICAL_LIBS STATIC_DEF STATIC_SPEF STATIC_FUNC_SDC STATIC_SHIFT_SDC \
    STATIC_LAYER_RC STATIC_CTS_DEF STATIC_CTS_LOG} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(STATIC_LEFS) $::env(STATIC_SLOW_LIBS) $::env(STATIC_TYPICAL_LIBS) $::env(STATIC_DEF) \
    $::env(STATIC_SPEF) $::env(STATIC_FUNC_SDC) $::env(STATIC_SHIFT_SDC) $::env(STATIC_LAYER_RC) $::env(STATIC_CTS_DEF) \
    $::env(STATIC_CTS_LOG)] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}
set selects {scan_mode scan_en}

# Count the long wire buffers that the tree's repair reported
# The resizer names the buffers that it puts on long wires max_length<n>, and no other repair
# of this flow limits the wire length.
set prefix max_length
set inserted ""
set channel [open $::env(STATIC_CTS_LOG)]
while {[gets $channel line] >= 0} {
    if {[regexp {RSZ-0038\] Inserted (\d+) buffers in (\d+) nets} $line -> count nets]} {
        set inserted "$count buffers in $nets nets"
    }
}
close $channel
set cts_count 0
set channel [open $::env(STATIC_CTS_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*-\\s+${prefix}\[0-9\]+\\s" $line]} {
        incr cts_count
    }
}
close $channel
progress "the tree's repair reported [expr {$inserted eq {} ? {no long wire buffers} : $inserted}],\
    $cts_count $prefix buffers in $::env(STATIC_CTS_DEF)"

# Read the layout in the functional mode, with scan_en held at 0 as sign-off reads it
suppress_message STA 1212
suppress_message STA 1140
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
if {[catch {
    foreach lef $::env(STATIC_LEFS) {
        read_lef $lef
    }
    set_mode func
    define_corners SS TT
    foreach library $::env(STATIC_SLOW_LIBS) {
        read_liberty -corner SS $library
    }
    foreach library $::env(STATIC_TYPICAL_LIBS) {
        read_liberty -corner TT $library
    }
    read_def $::env(STATIC_DEF)
    set ::clock_tree_built 1
    read_sdc $::env(STATIC_FUNC_SDC)
    foreach scene {SS TT} {
        read_spef -corner $scene $::env(STATIC_SPEF)
    }
} message]} {
    fail "reading the layout: $message, see the messages above"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
progress "$::env(STATIC_DEF) with $::env(STATIC_SPEF), corners SS and TT"

# Find the input and output pins of a single input cell
proc buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    return [list $input $output]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
    expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc is_long_wire_buffer {name} {
    regexp "^${::prefix}\[0-9\]+\$" $name
}

# Follow each select from its port through buffers and inverters
foreach select $selects {
    set bterm [$block findBTerm $select]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $select"
    }
    set tree($select) {}
    set loads($select) {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lassign [buffer_pins $inst] input output
            if {[is_buffer $inst] && $output ne "" && [$output getNet] ne "NULL"} {
                lappend tree($select) $inst
                set tree_of([$inst getName]) $select
                lappend pending [$output getNet]
            } else {
                lappend loads($select) [pin_name $iterm]
            }
        }
    }
    progress "$select: [llength $tree($select)] buffers and inverters, [llength $loads($select)] loads"
}

# Find the long wire buffers and the logic value at their inputs
# The timer keeps one set of logic values, those of the constraints read last, so the
# functional values are taken before the shift mode is read.
set buffers {}
set masters [dict create]
set area 0.0
foreach inst [$block getInsts] {
    if {[is_long_wire_buffer [$inst getName]]} {
        lappend buffers $inst
        dict incr masters [[$inst getMaster] getName]
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
foreach inst $buffers {
    lassign [buffer_pins $inst] input output
    set value(func,[$inst getName]) [sta::pin_sim_logic_value [get_pins [pin_name $input]]]
}

# Report the worst slew of a list of pins, which is the one at SS
proc worst_slew {pins} {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name [get_pins $pin]]
        }
    }
    return [list $worst $worst_pin]
}

# Add up the power at TT of each select's tree
proc tree_power {} {
    global selects tree
    package require json
    set names {}
    foreach select $selects {
        lappend names {*}[lmap inst $tree($select) {$inst getName}]
    }
    with_output_to_variable text [list report_power -instances [get_cells $names] -corner TT -format json]
    set power [dict create]
    foreach record [json::json2dict $text] {
        dict set power [dict get $record name] [lmap field {internal switching leakage total} {dict get $record $field}]
    }
    set sums [dict create]
    foreach select $selects {
        set sum {0.0 0.0 0.0 0.0}
        foreach inst $tree($select) {
            set sum [lmap total $sum part [dict get $power [get_full_name [get_cells [$inst getName]]]] {expr {$total + $part}}]
        }
        dict set sums $select $sum
    }
    return $sums
}

# Report each select's tree on the routed wires
# Both selects are constant in function, so their power is taken with the ports held at 0. The
# total at the timer's default input activity is given beside it as a bound.
set slew_limit [sta::max_slew_check_limit]
foreach select $selects {
    set_power_activity -input_ports [get_ports $select] -activity 0 -duty 0
}
set held [tree_power]
foreach select $selects {
    unset_power_activity -input_ports [get_ports $select]
}
set default [tree_power]
progress "power of the trees at TT, with the selects held and at the default activity"
puts ""
puts "Buffer trees of the selects on the routed wires (slew at SS, power at TT in uW)"
puts [format "  %-10s %7s %9s %9s %9s %9s %9s %9s %8s  %s" Select Buffers "Long wire" Internal Switching Leakage Total \
    Default "Slew ps" "Worst load"]
foreach select $selects {
    set long 0
    foreach inst $tree($select) {
        incr long [is_long_wire_buffer [$inst getName]]
    }
    lassign [worst_slew $loads($select)] slew pin
    puts [format "  %-10s %7d %9d %9.4f %9.4f %9.4f %9.4f %9.3f %8.1f  %s" $select [llength $tree($select)] $long \
        {*}[lmap watts [dict get $held $select] {expr {$watts * 1e6}}] [expr {[lindex [dict get $default $select] 3] * 1e6}] \
        $slew $pin]
    set cells [dict create]
    foreach inst $tree($select) {
        dict incr cells [[$inst getMaster] getName]
    }
    puts "    cells: [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $cells] {string cat $master " " $number}] {, }]"
}
puts "  The slew limit is $slew_limit ps. Default is the total power at the timer's default input activity."

# Read the shift mode for its logic values
if {[catch {
    set_mode shift
    define_scene shift_SS -mode shift -liberty $::env(STATIC_SLOW_LIBS)
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    read_sdc $::env(STATIC_SHIFT_SDC)
    set_mode func
} message]} {
    fail "reading $::env(STATIC_SHIFT_SDC): $message"
}
progress "shift mode read from $::env(STATIC_SHIFT_SDC)"
foreach inst $buffers {
    lassign [buffer_pins $inst] input output
    set value(shift,[$inst getName]) [sta::pin_sim_logic_value [get_pins [pin_name $input]]]
}

# Sort the long wire buffers by the net that they drive
set classes {scan_mode scan_en constant timed}
set class_label [dict create scan_mode "scan_mode tree" scan_en "scan_en tree" constant "other nets constant in both modes" \
    timed "nets with timed paths"]
foreach class $classes {
    set members($class) {}
}
foreach inst $buffers {
    set name [$inst getName]
    if {[info exists tree_of($name)]} {
        set class $tree_of($name)
    } elseif {$value(func,$name) in {0 1} && $value(shift,$name) in {0 1}} {
        set class constant
    } else {
        set class timed
    }
    set class_of($name) $class
    lappend members($class) $inst
}
puts ""
puts [format "Long wire buffers (%s<n>) in the layout: %d of %d after the tree, %.1f um2" $prefix [llength $buffers] \
    $cts_count $area]
foreach class $classes {
    puts [format "  %-40s %5d" [dict get $class_label $class] [llength $members($class)]]
}
puts "  by cell: [join [lmap {master number} [lsort -stride 2 -index 1 -integer -decreasing $masters] {string cat $master " " $number}] {, }]"

# Name the other constant nets
foreach inst $members(constant) {
    lassign [buffer_pins $inst] input output
    set net [$input getNet]
    set driver "a port"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts "  constant: [$inst getName] on [$net getName], driven by $driver,\
        $value(func,[$inst getName]) in func and $value(shift,[$inst getName]) in shift"
}

# Group the long wire buffers under the net that feeds each chain of them
proc root_net {inst} {
    lassign [buffer_pins $inst] input output
    set net [$input getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_long_wire_buffer [$driver getName]]} {
            return $net
        }
        lassign [buffer_pins $driver] input output
        set net [$input getNet]
    }
}
set groups [dict create]
foreach inst $buffers {
    set root [[root_net $inst] getName]
    dict lappend groups $root [$inst getName]
    set group_class($root) $class_of([$inst getName])
}

# Collect the pins of a net and of the nets behind its long wire buffers
proc group_pins {root} {
    set pins {}
    set pending [list [[ord::get_db_block] findNet $root]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_long_wire_buffer [$inst getName]]} {
                lappend pins [pin_name $iterm]
            } elseif {[$iterm isInputSignal]} {
                lassign [buffer_pins $inst] input output
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Time each group on placement estimates with its buffers
# Estimates stand in for the routed wires so that each net can be compared with and without its
# buffers, whose joined wire was never routed.
source $::env(STATIC_LAYER_RC)
estimate_parasitics -placement
dict for {root names} $groups {
    set with($root) [worst_slew [group_pins $root]]
}
progress "[dict size $groups] nets with long wire buffers timed on placement estimates"

# Take the long wire buffers out, joining the nets on each side
foreach inst $buffers {
    lassign [buffer_pins $inst] input output
    set net [$input getNet]
    set tail [$output getNet]
    $input disconnect
    $output disconnect
    if {$tail ne "NULL"} {
        foreach iterm [$tail getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        foreach bterm [$tail getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        odb::dbNet_destroy $tail
    }
    odb::dbInst_destroy $inst
}
estimate_parasitics -placement
progress "[llength $buffers] long wire buffers taken out, estimates made again"

# Report the nets that exceed the slew limit without their buffers
set needed {}
set rows {}
dict for {root names} $groups {
    set net [$block findNet $root]
    lassign [worst_slew [lmap iterm [$net getITerms] {pin_name $iterm}]] slew pin
    set box [$net getTermBBox]
    set wire [expr {double([$box dx] + [$box dy]) / $dbu}]
    lappend rows [list $slew $root [llength $names] $wire [lindex $with($root) 0] $pin $group_class($root)]
    if {$slew > $slew_limit} {
        lappend needed $root
    }
}
set rows [lsort -real -decreasing -index 0 $rows]
set row_format "  %-24s %7s %8s %8s %8s  %-9s  %s"
puts ""
puts "Nets over the slew limit of $slew_limit ps at SS without their long wire buffers, on placement estimates"
puts [format $row_format Net Buffers "HPWL um" "With ps" Without Class "Worst pin"]
foreach row [lrange $rows 0 [expr {[llength $needed] + 4}]] {
    lassign $row slew root count wire slew_with pin class
    if {$slew <= $slew_limit && [lindex $rows [llength $needed] 1] eq $root} {
        puts "  The slowest nets that stay within the limit without them:"
    }
    puts [format $row_format $root $count [format %.1f $wire] [format %.1f $slew_with] [format %.1f $slew] $class $pin]
}
puts "  The nets of the select trees and of other constant nets:"
foreach row $rows {
    lassign $row slew root count wire slew_with pin class
    if {$class ne "timed"} {
        puts [format $row_format $root $count [format %.1f $wire] [format %.1f $slew_with] [format %.1f $slew] $class $pin]
    }
}
set by_class [dict create]
foreach root $needed {
    dict incr by_class $group_class($root)
}
puts "  [llength $needed] of [dict size $groups] nets needed their buffers:\
    [join [lmap class $classes {string cat [dict get $class_label $class] " " [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : 0}]}] {, }]"

puts ""
puts [format "FIGURE static nets: %d long wire buffers (%s), %d on the scan_mode tree, %d on the scan_en tree, %d on other constant nets, %d nets over the slew limit without them" \
    [llength $buffers] [expr {$inserted eq {} ? {none reported by the tree's repair} : "$inserted after the tree"}] \
    [llength $members(scan_mode)] [llength $members(scan_en)] [llength $members(constant)] [llength $needed]]
exit 0
