# Metal-only ECO: the routed nets back into the patched database

# Load the patched database, which keeps the base layout's order of pins and cells
read_db $::env(RESULTS_DIR)/6_0_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set changed [split [string trim [read [open $::env(RESULTS_DIR)/meco_nets.txt]]] "\n"]

# Read the routed nets' entries from the routing session's DEF
set text [read [open $::env(RESULTS_DIR)/6_0_routed.def]]
set begin [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set entries [dict create]
foreach entry [split [string range $text $begin $end] ";"] {
    if {[regexp {^\s*-\s+(\S+)} $entry -> name]} {
        dict set entries [string map {\\ ""} $name] $entry
    }
}

# Write each net's paths into its wire: segments, vias and patches as the router drew them
proc encode {net entry} {
    global block tech
    set routed [string first "+ ROUTED" $entry]
    if {$routed < 0} {
        utl::error FLW 970 "Net [$net getName] is not routed in the routing session's DEF."
    }
    set body [regsub -all {\+ ROUTED|\mNEW\M} [string range $entry $routed end] "\n"]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path [split $body "\n"] {
        set words [regexp -all -inline {\(|\)|[^\s()]+} $path]
        if {![llength $words]} {
            continue
        }
        set layer [$tech findLayer [lindex $words 0]]
        if {$layer eq "NULL"} {
            utl::error FLW 971 "Net [$net getName]: unknown layer [lindex $words 0]."
        }
        $encoder newPath $layer ROUTED
        set x ""
        set y ""
        for {set index 1} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word eq "("} {
                set point [lrange $words [expr {$index + 1}] [expr {[lsearch -start $index $words ")"] - 1}]]
                set index [lsearch -start $index $words ")"]
                if {[lindex $point 0] ne "*"} {
                    set x [lindex $point 0]
                }
                if {[lindex $point 1] ne "*"} {
                    set y [lindex $point 1]
                }
                $encoder addPoint $x $y
            } elseif {$word eq "RECT"} {
                set rect [lrange $words [expr {$index + 2}] [expr {$index + 5}]]
                $encoder addRect {*}$rect
                incr index 6
            } elseif {[set via [$tech findVia $word]] ne "NULL"} {
                $encoder addTechVia $via
            } elseif {[set via [$block findVia $word]] ne "NULL"} {
                $encoder addVia $via
            } else {
                utl::error FLW 972 "Net [$net getName]: cannot read '$word' in its routing."
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $entries $name]} {
        utl::error FLW 973 "Changed net $name is missing from the patched database or the routing."
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 974 "Changed net $name still has a wire in the patched database."
    }
    encode $net [dict get $entries $name]
}
puts "Metal ECO: wires of [llength $changed] routed nets put into the patched database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
