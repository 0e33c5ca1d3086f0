# Hold slack on the flow's and sign-off's parasitics

proc fail {message} {
    puts "FAIL hold correlation: $message"
    exit 1
}

proc progress {message} {
    puts "Hold correlation: $message"
    flush stdout
}

# Time one mode on one set of parasitics
# Each mode and each parasitics file gets a session of its own, as in sign-off, because the
# port budgets count from the register nearest the mean clock arrival of the session, which
# another mode or corner in the same session would move.
if {[info exists ::env(CORRELATION_SESSION)]} {
    lassign $::env(CORRELATION_SESSION) mode parasitics sdc spef table
    if {[catch {
        suppress_message STA 1212
        foreach lef $::env(CORRELATION_LEFS) {
            read_lef $lef
        }
        foreach library $::env(CORRELATION_LIBS) {
            read_liberty $library
        }
        read_def $::env(CORRELATION_DEF)
    } message]} {
        fail "reading the layout of $mode: $message"
    }

    # Read the parasitics, keeping the messages
    sta::redirect_string_begin
    set status [catch {read_spef $spef} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        fail "reading $spef: $message"
    }

    # Check that the parasitics belong to this layout
    # The parasitics of this layout leave only unused input ports and tie cells without a wire.
    set strays [regexp -all -line {^\[WARNING STA-165[01]\]} $messages]
    if {$strays} {
        puts [join [lrange [split $messages \n] 0 4] \n]
        fail "$strays nets or pins of $spef are not in $::env(CORRELATION_DEF), so the parasitics belong to another layout"
    }
    with_output_to_variable annotation report_parasitic_annotation
    set nets [llength [[ord::get_db_block] getNets]]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        set unannotated $nets
    }

    # Leave out the spare cells' open outputs, which drive no net
    set open_spares 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
                    incr open_spares
                }
            }
        }
    }
    set unannotated [expr {$unannotated - $open_spares}]
    if {$unannotated > 0.01 * $nets} {
        fail "$spef leaves $unannotated of $nets nets without parasitics"
    }
    progress "$mode on $parasitics parasitics: $spef read, $unannotated of $nets nets without parasitics, besides $open_spares open spare outputs"

    # Read the constraints after the parasitics
    # The port budgets take their reference register from the clock arrivals on the wires that
    # are loaded when the constraints are read, as in sign-off.
    if {[catch {
        set ::clock_tree_built 1
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    } message]} {
        fail "reading $sdc: $message"
    }

    # Write the worst hold path of every endpoint
    set picosecond [sta::time_sta_ui 1e-12]
    set channel [open $table.new w]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1] {
        puts $channel [join [list [get_full_name [get_property $path_end endpoint]] \
            [format %.3f [expr {[get_property $path_end slack] / $picosecond}]] \
            [get_full_name [get_property $path_end startpoint]]] \t]
        incr count
    }
    close $channel
    file rename -force $table.new $table
    progress "$mode on $parasitics parasitics: $count hold endpoints written to $table"
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2
    exit 0
}

# Check the inputs
foreach name {CORRELATION_LEFS CORRELATION_LIBS CORRELATION_DEF CORRELATION_FLOW_SPEF CORRELATION_SIGNOFF_SPEF \
    CORRELATION_FUNC_SDC CORRELATION_SHIFT_SDC CORRELATION_DIR} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(CORRELATION_LEFS) $::env(CORRELATION_LIBS) $::env(CORRELATION_DEF) $::env(CORRELATION_FLOW_SPEF) \
    $::env(CORRELATION_SIGNOFF_SPEF) $::env(CORRELATION_FUNC_SDC) $::env(CORRELATION_SHIFT_SDC)] {
    if {![file isfile $file] || ![file readable $file]} {
        fail "cannot read $file"
    }
}
set count [expr {[info exists ::env(CORRELATION_ENDS)] ? $::env(CORRELATION_ENDS) : 50}]
if {![string is integer -strict $count] || $count < 1} {
    fail "CORRELATION_ENDS is not a positive number: $count"
}
set openroad [expr {[info exists ::env(CORRELATION_OPENROAD)] ? $::env(CORRELATION_OPENROAD) : "openroad"}]
set dir $::env(CORRELATION_DIR)
file mkdir $dir/liberty
progress "layout $::env(CORRELATION_DEF), the $count worst hold ends of each mode"

# Copy the Liberty of the clock gates without the condition of their clock arc
# With scan_en held at 1 in shift, the timer passes no rising clock edge through a clock gate
# whose GCLK arc carries the condition "(ENA) + (!ENA * SE)", and the registers behind the
# gates, two thirds of the hold endpoints, go unclocked. The condition is true whenever SE is
# 1 and unknown in function, so a run-time copy without it times both modes as intended.
set libraries {}
foreach library $::env(CORRELATION_LIBS) {
    set channel [open $library rb]
    if {[string match *.gz $library]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    set removed [regsub -all {(timing_type : combinational_(?:rise|fall);\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n} \
        $text {\1} text]
    if {!$removed} {
        lappend libraries $library
        continue
    }
    set copy $dir/liberty/[file rootname [file tail $library]]
    if {![string match *.gz $library]} {
        set copy $dir/liberty/[file tail $library]
    }
    set channel [open $copy wb]
    puts -nonewline $channel $text
    close $channel
    lappend libraries $copy
    progress "[file tail $library]: condition removed from $removed clock gate arcs"
}

# Start the four sessions side by side, one thread each
# The functional constraints are read as sign-off reads them, with scan_en held at 0.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
set ::env(CORRELATION_LIBS) $libraries
set spef_of [dict create flow $::env(CORRELATION_FLOW_SPEF) signoff $::env(CORRELATION_SIGNOFF_SPEF)]
set sdc_of [dict create func $::env(CORRELATION_FUNC_SDC) shift $::env(CORRELATION_SHIFT_SDC)]
set sessions {}
foreach mode {func shift} {
    foreach parasitics {flow signoff} {
        set table $dir/${mode}_$parasitics.tsv
        set log $dir/${mode}_$parasitics.log
        file delete $table
        set ::env(CORRELATION_SESSION) [list $mode $parasitics [dict get $sdc_of $mode] [dict get $spef_of $parasitics] $table]
        set channel [open "|$openroad -exit -no_init -threads 1 [info script] >& $log" w]
        lappend sessions [list $mode $parasitics $channel $log $table]
        progress "$mode on $parasitics parasitics started, log $log"
    }
}
unset ::env(CORRELATION_SESSION)

# Wait for them
set failed 0
foreach session $sessions {
    lassign $session mode parasitics channel log table
    if {[catch {close $channel} message] || ![file isfile $table]} {
        puts "FAIL hold correlation: the session of $mode on $parasitics parasitics failed, see $log"
        set failed 1
    } else {
        progress "$mode on $parasitics parasitics finished"
    }
}
if {$failed} {
    foreach session $sessions {
        lassign $session mode parasitics channel log table
        if {![catch {exec grep -h -E {^(FAIL|Error|\[ERROR)} $log} lines]} {
            puts $lines
        }
    }
    exit 1
}

# Read the endpoint slacks of one session
proc read_table {file} {
    set slacks [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] endpoint slack startpoint
        dict set slacks $endpoint [list $slack $startpoint]
    }
    close $channel
    return $slacks
}

# Summarize a list of differences: maximum, mean, 95th percentile by nearest rank, minimum
proc summary {differences} {
    set sorted [lsort -real $differences]
    set size [llength $sorted]
    set rank [expr {max(0, int(ceil(0.95 * $size)) - 1)}]
    return [list [lindex $sorted end] [expr {[tcl::mathop::+ {*}$sorted] / $size}] [lindex $sorted $rank] [lindex $sorted 0]]
}

# Compare the worst ends of each mode
# An end counts among the worst by the lower of its two slacks, so the list holds the worst
# ends of both the flow's and sign-off's parasitics.
set all_differences {}
set figures {}
foreach mode {func shift} {
    set flow [read_table $dir/${mode}_flow.tsv]
    set signoff [read_table $dir/${mode}_signoff.tsv]
    set ranked {}
    set lone 0
    dict for {endpoint record} $flow {
        if {![dict exists $signoff $endpoint]} {
            incr lone
            continue
        }
        set flow_slack [lindex $record 0]
        set signoff_slack [lindex [dict get $signoff $endpoint] 0]
        lappend ranked [list [expr {min($flow_slack, $signoff_slack)}] $endpoint $flow_slack $signoff_slack [lindex $record 1]]
    }
    if {![llength $ranked]} {
        fail "no hold endpoint of $mode is timed on both parasitics"
    }
    set worst [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$count - 1}]]

    puts ""
    puts "Worst hold ends of $mode at FF, ps ([dict size $flow] ends on the flow's parasitics, [dict size $signoff] on sign-off's, $lone on the flow's alone)"
    puts [format "  %-78s %8s %8s %8s  %s" Endpoint Flow Signoff Diff Startpoint]
    set differences {}
    foreach row $worst {
        lassign $row lower endpoint flow_slack signoff_slack startpoint
        set difference [expr {$flow_slack - $signoff_slack}]
        lappend differences $difference
        puts [format "  %-78s %8.2f %8.2f %8.2f  %s" $endpoint $flow_slack $signoff_slack $difference $startpoint]
    }
    lappend all_differences {*}$differences

    # Report the worst end on each parasitics
    foreach parasitics {flow signoff} {
        set table [set $parasitics]
        set least ""
        dict for {endpoint record} $table {
            if {$least eq "" || [lindex $record 0] < [lindex [dict get $table $least] 0]} {
                set least $endpoint
            }
        }
        lassign [dict get $table $least] slack startpoint
        progress [format "%s worst end on %s parasitics: %.2f ps, %s to %s" $mode $parasitics $slack $startpoint $least]
    }
    lassign [summary $differences] maximum mean percentile minimum
    lappend figures [format "FIGURE hold correlation %s: %d ends, flow minus sign-off maximum %.2f ps, mean %.2f ps, 95th percentile %.2f ps, minimum %.2f ps" \
        $mode [llength $differences] $maximum $mean $percentile $minimum]
}

# Report the figures of each mode and of both together
lassign [summary $all_differences] maximum mean percentile minimum
lappend figures [format "FIGURE hold correlation both modes: %d ends, flow minus sign-off maximum %.2f ps, mean %.2f ps, 95th percentile %.2f ps, minimum %.2f ps" \
    [llength $all_differences] $maximum $mean $percentile $minimum]
puts ""
puts [join $figures \n]
puts "Hold correlation: a positive difference is slack that the flow's parasitics show and sign-off's do not"
exit 0
