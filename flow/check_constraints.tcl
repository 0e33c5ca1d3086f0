# Constraints that match nothing

# Load the synthesized netlist without its constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Make every name pattern that finds nothing an error, unless the query asks to be quiet
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-quiet" ni $options} {
            foreach pattern $patterns {
                if {![llength [unchecked_QUERY {*}$options -quiet $pattern]]} {
                    error "QUERY $pattern matches nothing"
                }
            }
        }
        return [unchecked_QUERY {*}$args]
    }]
}

# Read one mode's constraints
read_sdc $::env(FLOW_CHECK_SDC)
puts "Constraints: every name in $::env(FLOW_CHECK_SDC) matches"
