# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set middle [format %.3f [expr {$width / 2.0}]]

if {[info exists ::env(FLOW_PIN_FILE)] && $::env(FLOW_PIN_FILE) ne ""} {
    # Every pin where a pin placement file puts it, on its layer and at its size, as another
    # build placed it (scripts/pin_file.py)
    # (every build keeps release 1.2's pins, so that the top can place any of them in the same slot)
    set file [open $::env(FLOW_PIN_FILE)]
    set placed 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        lassign [split [regsub -all {\s+} [string trim $line] " "] " "] name direction edge layer x y pin_width pin_height
        if {![string is double -strict $pin_height]} {
            utl::error FLW 911 "A line of $::env(FLOW_PIN_FILE) has no pin size: $line"
        }
        switch $edge {
            W {set location [list 0 $y]}
            E {set location [list $width $y]}
            S {set location [list $x 0]}
            N {set location [list $x $height]}
            default {utl::error FLW 908 "Pin $name has no edge in $::env(FLOW_PIN_FILE): $line"}
        }
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 909 "Pin $name of $::env(FLOW_PIN_FILE) is not a port."
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        # The placer rounds a pin's length up to its own step (0.070 um on M6 and M7, where the
        # other build's pins are 0.069 um), so the shape is drawn again as the file gives it
        set bpin [lindex [[$block findBTerm $name] getBPins] 0]
        foreach box [$bpin getBoxes] {
            odb::dbBox_destroy $box
        }
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x - $pin_width / 2.0) * $dbu)}] [expr {round(($y - $pin_height / 2.0) * $dbu)}] \
            [expr {round(($x + $pin_width / 2.0) * $dbu)}] [expr {round(($y + $pin_height / 2.0) * $dbu)}]
        incr placed
    }
    close $file
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$placed != $ports} {
        utl::error FLW 910 "$::env(FLOW_PIN_FILE) places $placed pins of $ports ports."
    }
    puts "Pins: $placed placed from $::env(FLOW_PIN_FILE)"
} else {
    # Core clock at the southwest corner, core reset at the south end of the west edge
    place_pin -pin_name core_clk -layer M6 -location {0 1.5} -force_to_die_boundary
    place_pin -pin_name core_rst_n -layer M4 -location {0 3.0} -force_to_die_boundary

    # Router links on the north edge, fill in the west half and drain in the east half
    set_io_pin_constraint -pin_names [get_ports {fill_*}] -region top:0-$middle
    set_io_pin_constraint -pin_names [get_ports {drain_*}] -region top:$middle-[format %.3f $width]

    # AHB port, fabric clock and reset, and scan on the west edge
    set_io_pin_constraint -pin_names [get_ports {ahb_* fab_clk fab_rst_n scan_*}] -region left:*
}
