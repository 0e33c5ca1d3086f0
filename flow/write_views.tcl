# Hand-off views of one corner or mode

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, so that every arc of the timing model is of that corner
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the scan shift constraints from a session of their own
# Their reference pins are found on the routed tree, as for the functional ones.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
    write_sdc $views/glb_tile.shift.sdc
    puts "Views: glb_tile.shift.sdc"
    exit 0
}

# Write the timing model
write_timing_model -library_name glb_tile_$corner $views/glb_tile_$corner.lib
puts "Views: glb_tile_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/glb_tile.lef
    write_sdc $views/glb_tile.sdc
    puts "Views: glb_tile.lef, glb_tile.sdc"

    # Write the signal pin order, edge by edge, clockwise from the southwest corner
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set distances [list [expr {$x - [$die xMin]}] W [expr {[$die yMax] - $y}] N \
                    [expr {[$die xMax] - $x}] E [expr {$y - [$die yMin]}] S]
                set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
                set position [dict get {W 0 N 1 E 2 S 3} $edge]
                set along [dict get [list W $y N $x E [expr {-$y}] S [expr {-$x}]] $edge]
                lappend pins [list $position $along [$bterm getName] $edge [$bterm getIoType] \
                    [[$box getTechLayer] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
        }
    }
    set order [open $views/glb_tile.pins w]
    puts $order "# pin direction edge layer x_um y_um, clockwise from the southwest corner"
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
        lassign $pin position along name edge direction layer x y
        puts $order [format "%-16s %-6s %s %s %9.3f %9.3f" $name $direction $edge $layer $x $y]
    }
    close $order
    puts "Views: glb_tile.pins, [llength $pins] pins"
}
