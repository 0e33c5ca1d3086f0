# Core clock insertion delay and skew

set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set target_insertion $::env(CLOCK_TARGET_INSERTION_PS)
set target_skew $::env(CLOCK_TARGET_SKEW_PS)
set memory_advance $::env(CLOCK_MEMORY_ADVANCE_PS)
if {![string is double -strict $memory_advance]} {
    puts "FAIL clock insertion: memory clock advance '$memory_advance' is not a number"
    exit 1
}
puts "Clock insertion: corner $corner, design $::env(CLOCK_DEF)"

# Read the routed layout and one corner
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach library $::env(CLOCK_LIBS) {
    read_liberty $library
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {![file exists $::env(CLOCK_SPEF)]} {
    puts "FAIL clock insertion: no parasitics in $::env(CLOCK_SPEF)"
    exit 1
}
read_spef $::env(CLOCK_SPEF)
set_propagated_clock [all_clocks]

# Measure the tree itself, without the on-chip variation derates of the constraints
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Collect the register and memory clock pins of core_clk
set sinks [all_registers -clock core_clk -clock_pins]
set memories 0
set memory_clocks [dict create]
foreach cell [get_cells -filter "ref_name=~fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set clocks {}
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_property $clock name]
        }
        if {"core_clk" in $clocks} {
            if {[lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
            dict lappend memory_clocks [get_full_name $cell] $pin
            incr memories
        }
    }
}
# The tile has 16 memory clock pins, the wide derivative 12 (CLOCK_MEMORY_PINS)
set expected_pins [expr {[info exists ::env(CLOCK_MEMORY_PINS)] ? $::env(CLOCK_MEMORY_PINS) : 16}]
if {[llength $sinks] < 1000 || $memories < $expected_pins} {
    puts "FAIL clock insertion: [llength $sinks] clock pins, $memories of them on memories; the design is not the tile"
    exit 1
}

# Find the earliest and latest rising arrival
proc arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        puts "FAIL clock insertion: no arrival at [get_full_name $pin]"
        exit 1
    }
    return $arrival
}
proc arrival_range {pins} {
    set early ""
    set late ""
    foreach pin $pins {
        set arrival [arrival $pin]
        if {$early eq "" || $arrival < $early} {
            set early $arrival
            set early_pin [get_full_name $pin]
        }
        if {$late eq "" || $arrival > $late} {
            set late $arrival
            set late_pin [get_full_name $pin]
        }
    }
    return [list $early $early_pin $late $late_pin]
}
lassign [arrival_range $sinks] early early_pin late late_pin
set skew [expr {$late - $early}]

# Report against the limits and the design targets
puts [format "Clock insertion: %d clock pins, %d on memories" [llength $sinks] $memories]
puts [format "Clock insertion: earliest %.1f ps at %s" $early $early_pin]
puts [format "Clock insertion: latest %.1f ps at %s" $late $late_pin]
puts [format "FIGURE %s insertion_ps %.1f skew_ps %.1f" $corner $late $skew]
set failed 0
foreach {name value limit target} [list insertion $late $max_insertion $target_insertion skew $skew $max_skew $target_skew] {
    if {$value > $limit} {
        puts [format "FAIL clock %s at %s: %.1f ps over the limit of %s ps" $name $corner $value $limit]
        set failed 1
    } elseif {$value > $target} {
        puts [format "PASS clock %s at %s: %.1f ps, within the limit of %s ps but over the target of %s ps" $name $corner $value $limit $target]
    } else {
        puts [format "PASS clock %s at %s: %.1f ps, within the target of %s ps" $name $corner $value $target]
    }
}

# Measure the registers and latches alone
set registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend registers $pin
    }
}
lassign [arrival_range $registers] register_early register_early_pin register_late register_late_pin
set register_skew [expr {$register_late - $register_early}]
puts [format "Clock insertion: %d register and latch clock pins" [llength $registers]]
puts [format "Clock insertion: registers earliest %.1f ps at %s" $register_early $register_early_pin]
puts [format "Clock insertion: registers latest %.1f ps at %s" $register_late $register_late_pin]

# Measure each memory clock against the registers that launch into the memory
# Both clock pins of a partial-sum memory are measured against all of its launching registers,
# because the clock tree script places their buffers against that same mean.
set macros [get_cells -filter "ref_name=~fake*" *]
set expected_macros [expr {[info exists ::env(CLOCK_MEMORIES)] ? $::env(CLOCK_MEMORIES) : 12}]
if {[llength $macros] < $expected_macros} {
    puts "FAIL clock insertion: [llength $macros] memories, the tile has $expected_macros"
    exit 1
}
set advances {}
foreach cell $macros {
    set name [get_full_name $cell]
    set launchers {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction==input"] -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend launchers $pin
        }
    }
    if {![llength $launchers]} {
        puts "FAIL clock insertion: no register launches into $name"
        exit 1
    }
    if {![dict exists $memory_clocks $name]} {
        puts "FAIL clock insertion: no core_clk pin on $name"
        exit 1
    }
    set sum 0.0
    foreach pin $launchers {
        set sum [expr {$sum + [arrival $pin]}]
    }
    set launch [expr {$sum / [llength $launchers]}]
    foreach pin [dict get $memory_clocks $name] {
        set memory_arrival [arrival $pin]
        set advance [expr {$launch - $memory_arrival}]
        lappend advances $advance
        puts [format "Clock insertion: memory %s at %.1f ps, its %d launching registers at %.1f ps, %.1f ps ahead" \
            [get_full_name $pin] $memory_arrival [llength $launchers] $launch $advance]
    }
}
set advance_min [tcl::mathfunc::min {*}$advances]
set advance_max [tcl::mathfunc::max {*}$advances]
set advance_mean [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]

# Report both without a limit
# The register skew lies within the skew checked above, and sign-off times the memories.
puts [format "Clock insertion: register skew %.1f ps" $register_skew]
puts [format "Clock insertion: memory clocks %.1f to %.1f ps ahead, mean %.1f ps, over %d pins of %d memories, where the flow aims at %s ps" \
    $advance_min $advance_max $advance_mean [llength $advances] [llength $macros] $memory_advance]
puts [format "FIGURE %s register_skew_ps %.1f memory_advance_min_ps %.1f memory_advance_mean_ps %.1f memory_advance_max_ps %.1f" \
    $corner $register_skew $advance_min $advance_mean $advance_max]
exit $failed
