# Core clock insertion delay and skew

set corner $::env(CLOCK_CORNER)
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set target_insertion $::env(CLOCK_TARGET_INSERTION_PS)
set target_skew $::env(CLOCK_TARGET_SKEW_PS)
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
            incr memories
        }
    }
}
if {[llength $sinks] < 1000 || $memories < 16} {
    puts "FAIL clock insertion: [llength $sinks] clock pins, $memories of them on memories; the design is not the tile"
    exit 1
}

# Find the earliest and latest rising arrival
set early ""
set late ""
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
        puts "FAIL clock insertion: no arrival at [get_full_name $pin]"
        exit 1
    }
    if {$early eq "" || $arrival < $early} {
        set early $arrival
        set early_pin [get_full_name $pin]
    }
    if {$late eq "" || $arrival > $late} {
        set late $arrival
        set late_pin [get_full_name $pin]
    }
}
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
exit $failed
