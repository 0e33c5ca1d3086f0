# Hold buffer breakdown

proc fail {message} {
    puts "FAIL hold breakdown: $message"
    exit 1
}

proc progress {message} {
    puts "Hold breakdown: $message"
    flush stdout
}

set scenes {slow fast shift_slow shift_fast}
set label [dict create slow "func slow" fast "func fast" shift_slow "shift slow" shift_fast "shift fast"]
set corner_of [dict create slow slow fast fast shift_slow slow shift_fast fast]
set mode_of_scene [dict create slow func fast func shift_slow shift shift_fast shift]
set prefix hold

# Read the layout at one corner
proc read_layout {libraries} {
    foreach lef $::env(HOLD_LEFS) {
        read_lef $lef
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_def $::env(HOLD_DEF)
}

# Read the parasitics, then one mode's constraints
# The port budgets take their reference register from the clock arrivals on the wires that
# are loaded when the constraints are read, as in sign-off.
proc read_timing {sdc} {
    read_spef $::env(HOLD_SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Time one scene in a session of its own
# The timer keeps only the case analysis of the constraints read last, and the port budgets
# count from the register nearest the mean clock arrival of every corner in the session, so
# each mode and corner is read alone.
if {[info exists ::env(HOLD_SESSION)]} {
    lassign $::env(HOLD_SESSION) scene sdc libraries table
    set corner [dict get $corner_of $scene]
    proc progress {message} {
        puts "Hold breakdown, [dict get $::label $::scene]: $message"
        flush stdout
    }

    # Read the layout
    # The two clocks of the functional mode share no period, which the search reports at every call.
    suppress_message STA 1010
    if {[catch {
        define_corners $corner
        read_layout $libraries
    } message]} {
        fail "reading the layout: $message, see the messages above"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Count the placed cells and find the hold buffers
    set placed 0
    set masters {}
    set buffers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type eq "BLOCK"} {
            dict set masters [$master getName] 1
        }
        if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        incr placed
        dict set masters [$master getName] 1
        if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
            lappend buffers [$inst getName]
            set area([$inst getName]) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {![llength $buffers]} {
        fail "no instance named ${prefix}<number> in $::env(HOLD_DEF)"
    }

    # Check that every cell has a timing view
    set missing {}
    foreach name [dict keys $masters] {
        set found 0
        foreach library [get_libs *] {
            if {[$library find_liberty_cell $name] ne "NULL"} {
                set found 1
                break
            }
        }
        if {!$found} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        fail "no Liberty at the $corner corner for [llength $missing] cells: [lrange [lsort $missing] 0 5]"
    }

    # Link the buffers into chains below their first buffer
    set hold_set {}
    foreach name $buffers {
        dict set hold_set $name 1
    }
    foreach name $buffers {
        set cell [get_cells $name]
        set in_pins [get_pins -of_objects $cell -filter "direction==input"]
        set out_pins [get_pins -of_objects $cell -filter "direction==output"]
        if {[llength $in_pins] != 1 || [llength $out_pins] != 1} {
            fail "$name ([get_property $cell ref_name]) is not a buffer"
        }
        set parent($name) ""
        foreach driver [get_pins -of_objects [get_nets -of_objects [lindex $in_pins 0]] -filter "direction==output"] {
            set driver_cell [get_name [get_cells -of_objects $driver]]
            if {[dict exists $hold_set $driver_cell]} {
                set parent($name) $driver_cell
            }
        }
        set children($name) {}
        set loads($name) {}
        set net [get_nets -of_objects [lindex $out_pins 0]]
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set load_cell [get_name [get_cells -of_objects $load]]
            if {[dict exists $hold_set $load_cell]} {
                lappend children($name) $load_cell
            } else {
                lappend loads($name) $load
            }
        }
        foreach port [get_ports -of_objects $net -filter "direction==output"] {
            lappend loads($name) $port
        }
        set out_pin($name) [lindex $out_pins 0]
    }
    set chains {}
    set all_loads {}
    foreach name $buffers {
        if {$parent($name) ne ""} {
            continue
        }
        lappend chains $name
        set members($name) {}
        set stack [list $name]
        while {[llength $stack]} {
            set member [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            lappend members($name) $member
            set chain_of($member) $name
            lappend stack {*}$children($member)
            lappend all_loads {*}$loads($member)
        }
    }
    set linked 0
    foreach chain $chains {
        incr linked [llength $members($chain)]
    }
    if {$linked != [llength $buffers]} {
        fail "[expr {[llength $buffers] - $linked}] hold buffers belong to no chain (a loop of buffers)"
    }
    progress "[llength $buffers] hold buffers among $placed placed cells, [llength $chains] chains, [llength $all_loads] loads below them"

    if {[catch {read_timing $sdc} message]} {
        fail "reading the parasitics or $sdc: $message, see the messages above"
    }
    progress "$::env(HOLD_SPEF) and $sdc read"

    # Report the worst hold
    set worst_hold ""
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst_hold eq "" || $slack < [lindex $worst_hold 0]} {
            set worst_hold [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
    }
    if {$worst_hold eq ""} {
        fail "no hold check"
    }
    progress [format "worst hold %.1f ps, at %s" {*}$worst_hold]

    # Find the launch clock arrival of a path from its start point's clock tag
    proc launch_arrival {path_end} {
        set path [$path_end path]
        set start [$path start_path]
        set tag [split [$start tag]]
        set edge [expr {[lindex $tag 4] eq "v" ? "fall" : "rise"}]
        set pins [$path pins]
        set index [lsearch -exact $pins [$start pin]]
        if {$index < 0 || $index + 1 >= [llength $pins]} {
            return ""
        }
        set clock_pin [lindex $pins $index+1]
        set arrival ""
        set iterator [[lindex [$clock_pin vertices] 0] path_iterator $edge min]
        while {[$iterator has_next]} {
            set clock_path [$iterator next]
            set clock_tag [$clock_path tag]
            if {[lindex $clock_tag 1] eq $::corner && [string match "*(clock prop)*" $clock_tag]} {
                set time [expr {[$clock_path arrival] * 1e12}]
                if {$arrival eq "" || $time < $arrival} {
                    set arrival $time
                }
            }
        }
        $iterator finish
        return $arrival
    }

    # Classify a path by its endpoint
    proc endpoint_class {endpoint startpoint} {
        if {[get_property $endpoint is_port]} {
            return output
        }
        set cell [get_cells -of_objects $endpoint]
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
            return memory
        }
        if {[get_name $endpoint] eq "SI" || [string match scan_lockup_* [get_name $cell]]} {
            return scan
        }
        if {[get_property $startpoint is_port]} {
            return input
        }
        return register
    }

    # Note each chain's slack without its delay on one path end
    # The path end objects die with the next search, so each one is read out at once.
    proc record_path {path_end table} {
        global prefix chain_of
        upvar #0 $table worst
        set arrivals {}
        set order {}
        foreach point [get_property $path_end points] {
            set pin [get_full_name [get_property $point pin]]
            if {[regexp "^(${prefix}\[0-9\]+)/\[A-Z\]+\$" $pin -> cell] && [info exists chain_of($cell)]} {
                set chain $chain_of($cell)
                if {![dict exists $arrivals $chain]} {
                    lappend order $chain
                    dict set arrivals $chain first [get_property $point arrival]
                    dict set arrivals $chain count 0
                }
                dict set arrivals $chain last [get_property $point arrival]
                if {[get_property [get_property $point pin] direction] eq "output"} {
                    dict set arrivals $chain count [expr {[dict get $arrivals $chain count] + 1}]
                }
            }
        }
        if {![llength $order]} {
            return
        }
        set slack [get_property $path_end slack]
        set endpoint [get_property $path_end endpoint]
        set startpoint [get_property $path_end startpoint]
        set capture [expr {[$path_end target_clk_delay] * 1e12}]
        set required [expr {[$path_end data_required_time] * 1e12}]
        set hold [expr {[$path_end margin] * 1e12}]
        set arrival [expr {[$path_end data_arrival_time] * 1e12}]
        if {[get_property $startpoint is_port]} {
            set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        } else {
            set launch [launch_arrival $path_end]
        }
        foreach chain $order {
            set delay [expr {[dict get $arrivals $chain last] - [dict get $arrivals $chain first]}]
            set without [expr {$slack - $delay}]
            if {[info exists worst($chain)] && [dict get $worst($chain) without] <= $without} {
                continue
            }
            set worst($chain) [dict create without $without slack $slack delay $delay \
                count [dict get $arrivals $chain count] endpoint [get_full_name $endpoint] \
                startpoint [get_full_name $startpoint] class [endpoint_class $endpoint $startpoint] \
                capture $capture launch $launch arrival $arrival \
                hold $hold setting [expr {$required - $capture - $hold}]]
        }
    }

    # Time every load of a chain
    set checks 0
    foreach path_end [find_timing_paths -path_delay min -to $all_loads -group_path_count 1000000 -endpoint_path_count 1] {
        record_path $path_end at_loads
        incr checks
    }
    progress "$checks hold checks at the loads of the chains"

    # Time chains whose loads are not endpoints here through their last buffers
    # The breakdown takes these only for chains that no scene times at their loads.
    set through_count 0
    foreach chain $chains {
        if {[info exists at_loads($chain)]} {
            continue
        }
        incr through_count
        foreach member $members($chain) {
            if {![llength $loads($member)]} {
                continue
            }
            foreach path_end [find_timing_paths -path_delay min -through $out_pin($member) \
                -group_path_count 1 -endpoint_path_count 1] {
                record_path $path_end through_buffers
            }
        }
    }
    progress "$through_count chains timed through their buffers"

    # Find the setup path of each chain on no hold check, or the constant that stops its paths
    foreach chain $chains {
        if {[info exists at_loads($chain)] || [info exists through_buffers($chain)]} {
            continue
        }
        foreach member $members($chain) {
            if {![llength $loads($member)] || [info exists setup($chain)]} {
                continue
            }
            foreach path_end [find_timing_paths -path_delay max -through $out_pin($member) \
                -group_path_count 1 -endpoint_path_count 1] {
                set endpoint [get_property $path_end endpoint]
                set setup($chain) [dict create slack [get_property $path_end slack] endpoint [get_full_name $endpoint] \
                    class [endpoint_class $endpoint [get_property $path_end startpoint]]]
                break
            }
        }
        if {![info exists setup($chain)]} {
            set value [sta::pin_sim_logic_value [lindex [get_pins -of_objects [get_cells $chain] -filter "direction==input"] 0]]
            if {$value in {0 1}} {
                set constant($chain) $value
            }
        }
    }

    # Write the session's findings
    set out_names {}
    foreach name $buffers {
        dict set out_names $name [get_full_name $out_pin($name)]
    }
    set chain_members {}
    foreach chain $chains {
        dict set chain_members $chain $members($chain)
    }
    set channel [open $table.new w]
    puts $channel [list placed $placed buffers $buffers area [array get area] out_pin $out_names \
        chains $chains members $chain_members worst_hold $worst_hold checks $checks \
        at_loads [array get at_loads] through_buffers [array get through_buffers] setup [array get setup] \
        constant [array get constant]]
    close $channel
    file rename -force $table.new $table
    progress "findings written to $table"
    exit 0
}

# Check the inputs
foreach name {HOLD_LEFS HOLD_SLOW_LIBS HOLD_FAST_LIBS HOLD_DEF HOLD_SPEF HOLD_FUNC_SDC HOLD_SHIFT_SDC HOLD_STAGES \
    HOLD_MARGIN_PS HOLD_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set stage_list $::env(HOLD_STAGES)
if {[llength $stage_list] % 2 || ![llength $stage_list]} {
    fail "HOLD_STAGES must pair a stage name with its DEF: $stage_list"
}
set inputs [concat $::env(HOLD_LEFS) $::env(HOLD_SLOW_LIBS) $::env(HOLD_FAST_LIBS) $::env(HOLD_DEF) $::env(HOLD_SPEF) \
    $::env(HOLD_FUNC_SDC) $::env(HOLD_SHIFT_SDC)]
foreach {stage def} $stage_list {
    lappend inputs $def
}
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}
set margin $::env(HOLD_MARGIN_PS)
if {![string is double -strict $margin]} {
    fail "HOLD_MARGIN_PS is not a number: $margin"
}
set openroad [expr {[info exists ::env(HOLD_OPENROAD)] ? $::env(HOLD_OPENROAD) : "openroad"}]
set dir $::env(HOLD_DIR)
file mkdir $dir/liberty

# Read scan_en as the flow or as sign-off reads it in the functional mode
# The flow leaves scan_en free so that its hold repair sees the shift paths at the functional
# clocks. Sign-off holds it at 0.
set scan_en_free [expr {[info exists ::env(HOLD_SCAN_EN_FREE)] && $::env(HOLD_SCAN_EN_FREE) eq "1"}]
if {$scan_en_free} {
    set ::env(FLOW_SCAN_EN_FREE) 1
} else {
    unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
}
progress "margin $margin ps, scan_en [expr {$scan_en_free ? {free, as the flow reads it} : {held at 0, as sign-off reads it}}] in the functional mode"

# Read the hold buffer names of each earlier stage
foreach {stage def} $stage_list {
    set channel [open $def]
    set inside 0
    set complete 0
    set stage_names($stage) {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set complete 1
            break
        } elseif {$inside && [regexp "^\\s*-\\s+(${prefix}\[0-9\]+)\\s" $line -> name]} {
            dict set stage_names($stage) $name 1
        }
    }
    close $channel
    if {!$complete} {
        fail "$def has no complete COMPONENTS section"
    }
    progress "[dict size $stage_names($stage)] hold buffers in the $stage stage ($def)"
}

# Copy the Liberty of the clock gates without the condition of their clock arc
# With scan_en held at 1 in shift, the timer passes no rising clock edge through a clock gate
# whose GCLK arc carries the condition "(ENA) + (!ENA * SE)", and the registers behind the
# gates go unclocked. The condition is true whenever SE is 1 and unknown in function, so a
# run-time copy without it times both modes as intended.
foreach corner {slow fast} {
    set copies($corner) {}
    foreach library $::env(HOLD_[string toupper $corner]_LIBS) {
        set channel [open $library rb]
        if {[string match *.gz $library]} {
            zlib push gunzip $channel
        }
        set text [read $channel]
        close $channel
        set removed [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n} \
            $text {\1} text]
        if {!$removed} {
            lappend copies($corner) $library
            continue
        }
        set copy $dir/liberty/[file tail $library]
        if {[string match *.gz $library]} {
            set copy $dir/liberty/[file rootname [file tail $library]]
        }
        set channel [open $copy wb]
        puts -nonewline $channel $text
        close $channel
        lappend copies($corner) $copy
        progress "[file tail $library]: condition removed from $removed clock gate arcs"
    }
}

# Start the four sessions side by side, one thread each
set sdc_of [dict create func $::env(HOLD_FUNC_SDC) shift $::env(HOLD_SHIFT_SDC)]
set sessions {}
foreach scene $scenes {
    set table $dir/$scene.findings
    set log $dir/$scene.log
    file delete $table
    set ::env(HOLD_SESSION) [list $scene [dict get $sdc_of [dict get $mode_of_scene $scene]] \
        $copies([dict get $corner_of $scene]) $table]
    set channel [open "|$openroad -exit -no_init -threads 1 [info script] >& $log" w]
    lappend sessions [list $scene $channel $log $table]
    progress "[dict get $label $scene] started, log $log"
}
unset ::env(HOLD_SESSION)

# Wait for them
set failed 0
foreach session $sessions {
    lassign $session scene channel log table
    if {[catch {close $channel} message] || ![file isfile $table]} {
        puts "FAIL hold breakdown: the session of [dict get $label $scene] failed, see $log"
        set failed 1
    } else {
        progress "[dict get $label $scene] finished"
    }
}
if {$failed} {
    foreach session $sessions {
        lassign $session scene channel log table
        if {![catch {exec grep -h -E {^(FAIL|Error|\[ERROR)} $log} lines]} {
            puts $lines
        }
    }
    exit 1
}

# Read the findings of each session
foreach scene $scenes {
    set channel [open $dir/$scene.findings]
    set findings($scene) [read $channel]
    close $channel
}
set first $findings([lindex $scenes 0])
foreach name {placed buffers chains} {
    set $name [dict get $first $name]
}
array set area [dict get $first area]
array set out_pin [dict get $first out_pin]
array set members [dict get $first members]
foreach chain $chains {
    foreach member $members($chain) {
        set chain_of($member) $chain
    }
}
foreach scene $scenes {
    if {[dict get $findings($scene) buffers] ne $buffers || [dict get $findings($scene) chains] ne $chains} {
        fail "the sessions of [dict get $label [lindex $scenes 0]] and [dict get $label $scene] found other hold buffers or chains"
    }
}
progress "[llength $buffers] hold buffers among $placed placed cells, [llength $chains] chains"
foreach scene $scenes {
    progress [format "worst hold at %s %.1f ps, at %s" [dict get $label $scene] {*}[dict get $findings($scene) worst_hold]]
}
foreach scene $scenes {
    progress "[dict get $label $scene]: [dict get $findings($scene) checks] hold checks at the loads of the chains"
}

# Take each chain's hold paths at its loads, or through its buffers where no scene times its loads
set timed {}
foreach scene $scenes {
    foreach {chain record} [dict get $findings($scene) at_loads] {
        set worst($chain,$scene) $record
        dict set timed $chain 1
    }
}
set through 0
foreach chain $chains {
    if {[dict exists $timed $chain]} {
        continue
    }
    incr through
    foreach scene $scenes {
        set records [dict get $findings($scene) through_buffers]
        if {[dict exists $records $chain]} {
            set worst($chain,$scene) [dict get $records $chain]
        }
    }
}
progress "$through chains timed through their buffers"

# Classify each chain by the path that needs it most
set classes {memory scan register output input constant}
set class_label [dict create memory "Memory inputs" scan "Scan shift (SI, lockup)" register "Register to register" \
    output "Output ports" input "From input ports" constant "Constant in every scene"]
set unclassified {}
foreach chain $chains {
    set limit ""
    set needed($chain) {}
    set untimed($chain) {}
    foreach scene $scenes {
        if {![info exists worst($chain,$scene)]} {
            lappend untimed($chain) $scene
            continue
        }
        set without [dict get $worst($chain,$scene) without]
        if {$without < $margin} {
            lappend needed($chain) $scene
        }
        if {$limit eq "" || $without < [dict get $worst($chain,$limit) without]} {
            set limit $scene
        }
    }
    set limit_of($chain) $limit
    if {$limit ne ""} {
        set class_of($chain) [dict get $worst($chain,$limit) class]
        continue
    }

    # Classify a chain on no hold check by its worst setup path
    set record ""
    foreach scene $scenes {
        set records [dict get $findings($scene) setup]
        if {[dict exists $records $chain]} {
            set candidate [dict get $records $chain]
            if {$record eq "" || [dict get $candidate slack] < [dict get $record slack]} {
                set record $candidate
            }
        }
    }
    if {$record ne ""} {
        set class_of($chain) [dict get $record class]
        progress "chain $chain on no hold check, classified by its setup path to [dict get $record endpoint]"
        continue
    }

    # Set apart a chain whose input is constant in every scene
    # A buffer on scan_en's tree carries no path where sign-off holds scan_en in both modes.
    set held 0
    foreach scene $scenes {
        if {[dict exists [dict get $findings($scene) constant] $chain]} {
            incr held
        }
    }
    if {$held == [llength $scenes]} {
        set class_of($chain) constant
        progress "chain $chain on a net that is constant in every scene"
        continue
    }
    lappend unclassified $chain
}
if {[llength $unclassified]} {
    set names {}
    foreach chain $unclassified {
        lappend names {*}$members($chain)
    }
    fail "[llength $names] hold buffers on no timed path in any scene: [lrange [lsort -dictionary $names] 0 9]"
}

# Find the stage that added each buffer
foreach name $buffers {
    set stage_of($name) ""
    foreach {stage def} $stage_list {
        if {[dict exists $stage_names($stage) $name]} {
            set stage_of($name) $stage
            break
        }
    }
    if {$stage_of($name) eq ""} {
        fail "$name is in none of the stage layouts"
    }
}
set removed {}
foreach {stage def} $stage_list {
    foreach name [dict keys $stage_names($stage)] {
        if {![info exists stage_of($name)]} {
            lappend removed $name
        }
    }
}

# Key each chain by its modes and corners, and count its buffers beyond the margin
foreach chain $chains {
    set modes {}
    set corners {}
    foreach scene $needed($chain) {
        dict set modes [dict get $mode_of_scene $scene] 1
        dict set corners [dict get $corner_of $scene] 1
    }
    set mode_of($chain) [expr {[dict size $modes] ? [join [lsort [dict keys $modes]] " and "] : "none"}]
    set corners_of($chain) [expr {[dict size $corners] ? [join [lsort -decreasing [dict keys $corners]] " and "] : "none"}]
    set spare($chain) [llength $members($chain)]
    foreach scene $scenes {
        if {![info exists worst($chain,$scene)]} {
            continue
        }
        set record $worst($chain,$scene)
        set room [expr {[dict get $record slack] - $margin}]
        if {[dict get $record count] > 0 && [dict get $record delay] > 0} {
            set room [expr {int(floor($room * [dict get $record count] / [dict get $record delay]))}]
        }
        set spare($chain) [expr {max(0, min($spare($chain), $room))}]
    }
}

# Add up buffers and area over the chains that match a test
proc total {test} {
    global chains members area
    set count 0
    set chain_count 0
    set sum 0.0
    foreach chain $chains {
        if {![apply [list chain $test] $chain]} {
            continue
        }
        incr chain_count
        foreach member $members($chain) {
            incr count
            set sum [expr {$sum + $area($member)}]
        }
    }
    return [list $count $chain_count $sum]
}

proc row {title test} {
    global placed buffers
    lassign [total $test] count chain_count sum
    puts [format "  %-34s %7d %7d %9.1f %7.2f%% %7.1f%%" $title $count $chain_count $sum \
        [expr {100.0 * $count / $placed}] [expr {100.0 * $count / [llength $buffers]}]]
}

proc header {title} {
    puts ""
    puts $title
    puts [format "  %-34s %7s %7s %9s %8s %8s" "" Buffers Chains "Area um2" Placed "Of hold"]
}

# Print the breakdown by endpoint class
header "Hold buffers by endpoint class"
foreach class $classes {
    row [dict get $class_label $class] "expr {\$::class_of(\$chain) eq {$class}}"
}
row Total {expr 1}

# Print the breakdown by mode and corner
header "Hold buffers by the scenes whose slack without them is below $margin ps"
foreach scene $scenes {
    row "needed at [dict get $label $scene]" "expr {{$scene} in \$::needed(\$chain)}"
}
foreach mode {func shift {func and shift}} title {{needed in func alone} {needed in shift alone} {needed in both modes}} {
    row $title "expr {\$::mode_of(\$chain) eq {$mode}}"
}
row "needed in no scene" {expr {$::mode_of($chain) eq "none"}}
foreach corner {slow fast {slow and fast}} title {{needed at slow alone} {needed at fast alone} {needed at both corners}} {
    row $title "expr {\$::corners_of(\$chain) eq {$corner}}"
}
row "untimed in some scene" {expr {[llength $::untimed($chain)] > 0}}
row "on no hold check in any scene" {expr {$::limit_of($chain) eq ""}}

# Print the breakdown by class and scene
puts ""
puts "Hold buffers by class and the scenes that need them"
puts [format "  %-26s %10s %10s %10s %10s %8s %8s %9s" "" {*}[dict values $label] "none" "spare" "no shift"]
foreach class $classes {
    set values {}
    foreach scene $scenes {
        lappend values [lindex [total "expr {\$::class_of(\$chain) eq {$class} && {$scene} in \$::needed(\$chain)}"] 0]
    }
    lappend values [lindex [total "expr {\$::class_of(\$chain) eq {$class} && \$::mode_of(\$chain) eq {none}}"] 0]
    set count 0
    foreach chain $chains {
        if {$class_of($chain) eq $class} {
            incr count $spare($chain)
        }
    }
    lappend values $count
    lappend values [lindex [total "expr {\$::class_of(\$chain) eq {$class} && {shift_fast} in \$::untimed(\$chain)}"] 0]
    puts [format "  %-26s %10d %10d %10d %10d %8d %8d %9d" [dict get $class_label $class] {*}$values]
}
set spare_total 0
foreach chain $chains {
    incr spare_total $spare($chain)
}
puts [format "  Spare in all: %d, so the layout needs about %d hold buffers at a margin of %s ps." $spare_total \
    [expr {[llength $buffers] - $spare_total}] $margin]
puts "  A chain counts at every scene that needs it. Spare buffers lie beyond the margin at every timed scene."
puts "  No shift counts buffers on chains that the shift mode leaves untimed at the fast corner."

# Print the breakdown by stage
puts ""
puts "Hold buffers by the stage that added them"
puts [format "  %-34s %7s %9s %8s %8s %8s" "" Buffers "Area um2" Placed "Of hold" "No scene"]
foreach {stage def} $stage_list {
    foreach class [concat all $classes] {
        set count 0
        set sum 0.0
        set unneeded 0
        foreach chain $chains {
            if {$class ne "all" && $class_of($chain) ne $class} {
                continue
            }
            foreach member $members($chain) {
                if {$stage_of($member) eq $stage} {
                    incr count
                    set sum [expr {$sum + $area($member)}]
                    if {$mode_of($chain) eq "none"} {
                        incr unneeded
                    }
                }
            }
        }
        set title [expr {$class eq "all" ? "after $stage" : "  [dict get $class_label $class]"}]
        puts [format "  %-34s %7d %9.1f %7.2f%% %7.1f%% %8d" $title $count $sum \
            [expr {100.0 * $count / $placed}] [expr {100.0 * $count / [llength $buffers]}] $unneeded]
    }
}
puts "  Hold buffers of those stages no longer in the layout: [llength $removed] [lsort -dictionary $removed]"

# Print the input ports behind the input class
set ports {}
foreach chain $chains {
    if {$class_of($chain) ne "input" || $limit_of($chain) eq ""} {
        continue
    }
    regsub {\[.*} [dict get $worst($chain,$limit_of($chain)) startpoint] {} port
    dict incr ports "$port,buffers" [llength $members($chain)]
    if {$mode_of($chain) ne "none"} {
        dict incr ports "$port,needed" [llength $members($chain)]
    }
}
puts ""
puts "Input ports behind the input class"
puts [format "  %-34s %7s %7s" "" Buffers Needed]
foreach key [lsort [dict keys $ports *,buffers]] {
    set port [lindex [split $key ,] 0]
    puts [format "  %-34s %7d %7d" $port [dict get $ports $key] [expr {[dict exists $ports "$port,needed"] ? [dict get $ports "$port,needed"] : 0}]]
}

# Print the mean path figures of each class at the scene that needs it most
puts ""
puts "Mean path figures of each class at its limiting scene, ps"
puts [format "  %-26s %6s %8s %8s %7s %7s %6s %6s %7s %7s %8s" "" Chains Launch Capture Skew Data Hold Unc-CR Chain Slack Without]
foreach class $classes {
    set sums [dict create count 0 launched 0 launch 0.0 capture 0.0 skew 0.0 data 0.0 hold 0.0 setting 0.0 delay 0.0 slack 0.0 without 0.0]
    set scenes_used {}
    foreach chain $chains {
        if {$class_of($chain) ne $class || $limit_of($chain) eq ""} {
            continue
        }
        set record $worst($chain,$limit_of($chain))
        dict incr scenes_used [dict get $label $limit_of($chain)]
        dict incr sums count
        foreach field {hold setting delay slack without} {
            dict set sums $field [expr {[dict get $sums $field] + [dict get $record $field]}]
        }
        set launch [dict get $record launch]
        dict set sums capture [expr {[dict get $sums capture] + [dict get $record capture]}]
        if {$launch ne ""} {
            dict incr sums launched
            dict set sums launch [expr {[dict get $sums launch] + $launch}]
            dict set sums skew [expr {[dict get $sums skew] + [dict get $record capture] - $launch}]
            dict set sums data [expr {[dict get $sums data] + [dict get $record arrival] - $launch - [dict get $record delay]}]
        }
    }
    set count [dict get $sums count]
    if {!$count} {
        continue
    }
    set launched [expr {max(1, [dict get $sums launched])}]
    set means {}
    foreach field {launch capture skew data} divisor [list $launched $count $launched $launched] {
        lappend means [expr {[dict get $sums $field] / $divisor}]
    }
    foreach field {hold setting delay slack without} {
        lappend means [expr {[dict get $sums $field] / $count}]
    }
    puts [format "  %-26s %6d %8.1f %8.1f %7.1f %7.1f %6.1f %6.1f %7.1f %7.1f %8.1f" [dict get $class_label $class] $count {*}$means]
    set used {}
    dict for {scene number} $scenes_used {
        lappend used "$scene $number"
    }
    puts "    limiting scenes: [join $used {, }]; launch clock found on [dict get $sums launched] paths"
}
puts "  Launch and Capture are clock arrivals at the registers (Launch is the arrival at an input port). Data runs"
puts "  from there to the endpoint without the chain. Unc-CR is the uncertainty less the pessimism removal, and"
puts "  Without is the slack less the chain's delay."

# Pick the median chain of the largest class
set largest ""
set largest_count -1
foreach class $classes {
    set count [lindex [total "expr {\$::class_of(\$chain) eq {$class}}"] 0]
    if {$count > $largest_count} {
        set largest $class
        set largest_count $count
    }
}
set ranked {}
foreach chain $chains {
    if {$class_of($chain) eq $largest && $limit_of($chain) ne ""} {
        lappend ranked [list [dict get $worst($chain,$limit_of($chain)) without] $chain]
    }
}
set example [lindex [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] 1]
set example_scene $limit_of($example)
set example_record $worst($example,$example_scene)

# Read the layout again in the median chain's limiting scene alone
progress "reading the layout at [dict get $label $example_scene] for the scan hops and the median path"
suppress_message STA 1010
if {[catch {
    define_corners [dict get $corner_of $example_scene]
    read_layout $copies([dict get $corner_of $example_scene])
    read_timing [dict get $sdc_of [dict get $mode_of_scene $example_scene]]
} message]} {
    fail "reading the layout at [dict get $label $example_scene]: $message, see the messages above"
}
set block [ord::get_db_block]

# Follow a clock pin up its tree to the leaf driver and the nearest clock gate
proc clock_source {inst} {
    set term [$inst findITerm CLK]
    set leaf ""
    set gate ""
    for {set depth 0} {$depth < 24 && $term ne "NULL" && [$term getNet] ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [[$term getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {$leaf eq ""} {
            set leaf [$driver getName]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set gate [$driver getName]
            break
        }
        set term [$driver findITerm A]
    }
    return [list $leaf $gate]
}

# Read one count of a table keyed by row and field
proc cell {table row field} {
    if {[dict exists $table "$row,$field"]} {
        return [dict get $table "$row,$field"]
    }
    return 0
}

# Sort the scan flops' SI hops by the clock branches of their two ends
set hops {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        continue
    }
    set count 0
    set net [$scan_in getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![info exists chain_of([$driver getName])]} {
            break
        }
        incr count
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || [$driver findITerm SI] eq "NULL"} {
        set relation "from a port or lockup latch"
    } else {
        lassign [clock_source $driver] launch_leaf launch_gate
        lassign [clock_source $inst] capture_leaf capture_gate
        if {$launch_gate ne $capture_gate} {
            set relation "under another clock gate"
        } elseif {$launch_leaf ne $capture_leaf} {
            set relation "same gate, another leaf"
        } else {
            set relation "same leaf buffer"
        }
    }
    dict incr hops "$relation,hops"
    dict incr hops "$relation,buffered" [expr {$count > 0}]
    dict incr hops "$relation,buffers" $count
}
puts ""
puts "Scan flop SI hops by the clock branches of the launching and capturing flops"
puts [format "  %-34s %7s %9s %8s" "" Hops Buffered Buffers]
foreach relation {{same leaf buffer} {same gate, another leaf} {under another clock gate} {from a port or lockup latch}} {
    puts [format "  %-34s %7d %9d %8d" $relation [cell $hops $relation hops] [cell $hops $relation buffered] [cell $hops $relation buffers]]
}

# Show the median path of the largest class
# This session holds the same mode and corner as the one that timed the chain, so the slack
# must come out the same.
set endpoint [dict get $example_record endpoint]
set endpoint_object [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]
puts ""
puts "Median path of the largest class ([dict get $class_label $largest]): chain $example of [llength $members($example)] buffers,"
puts [format "slack %.1f ps with the chain and %.1f ps without it at %s" [dict get $example_record slack] \
    [dict get $example_record without] [dict get $label $example_scene]]
set shown ""
foreach path_end [find_timing_paths -path_delay min -through [get_pins $out_pin($example)] -to $endpoint_object \
    -group_path_count 1 -endpoint_path_count 1] {
    set shown [get_property $path_end slack]
}
if {$shown eq "" || abs($shown - [dict get $example_record slack]) > 0.01} {
    fail "the median path times at [expr {$shown eq {} ? {no slack} : $shown}] ps on reading again, not at [dict get $example_record slack] ps"
}
report_checks -path_delay min -through [get_pins $out_pin($example)] -to $endpoint_object -format full_clock -digits 2

puts ""
puts [format "PASS hold breakdown: %d hold buffers, %.1f um2, %.2f%% of %d placed cells, all classified, each scene timed in a session of its own" \
    [llength $buffers] [lindex [total {expr 1}] 2] [expr {100.0 * [llength $buffers] / $placed}] $placed]
exit 0
