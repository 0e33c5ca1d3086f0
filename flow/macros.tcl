# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo $::env(FLOW_MACRO_HALO)

# Find the banks by master and instance name
# Each buffet holds four banks, gen_bank[b].u_bank, whose memory is u_macro. The wide derivative
# has two 256x128 banks in each of the input and weight buffets.
set wide [expr {[info exists ::env(FLOW_WIDE_BANKS)] && $::env(FLOW_WIDE_BANKS)}]
set ram_master [expr {$wide ? "fakeram_256x128" : "fakeram_256x64"}]
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^u_(input|weight|psum)\..*gen_bank\\?\[([0-9]+)\\?\].*u_macro$} $name -> buffet bank]} {
        utl::error FLW 901 "Macro $name ($master) is no bank of a buffet."
    }
    set expected [expr {$buffet eq "psum" ? "fakeregfile_128x64" : $ram_master}]
    if {$master ne $expected} {
        utl::error FLW 902 "Bank $name is $master, not $expected."
    }
    dict set banks $buffet $bank $inst
}
foreach buffet {input weight psum} {
    set count [expr {$wide && $buffet ne "psum" ? 2 : 4}]
    if {![dict exists $banks $buffet] || [dict size [dict get $banks $buffet]] != $count} {
        utl::error FLW 903 "The $buffet buffet does not have $count banks."
    }
}

# Snap x to the cell sites and y to the M4 tracks that meet the macro pins
proc snap {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}
set site_width 0.054
set m4_pitch 0.048

# Split the column band into four bank pairs from west to east
# Pair b sits under columns 2b and 2b+1, and the west band holds the AHB port, crossing and
# sequencer. Where the core is too narrow for both, the west band gives way down to halos between pairs.
set channel $::env(FLOW_PIN_CHANNEL)
set ram_width [expr {double([[[dict get $banks input 0] getMaster] getWidth]) / $dbu}]
set least_pitch [expr {2.0 * $ram_width + $channel + 2.0 * $halo}]
set band_x0 [expr {min($core_x0 + $::env(FLOW_WEST_BAND), $core_x1 - 4.0 * $least_pitch)}]
if {$band_x0 < $core_x0} {
    utl::error FLW 907 "The core is too narrow for four bank pairs."
}
set pair_pitch [expr {($core_x1 - $band_x0) / 4.0}]
puts [format "Macros: column band from x = %.2f um, pair pitch %.2f um" $band_x0 $pair_pitch]

# Place the south row: input bank mirrored beside weight bank, pins facing a shared channel
# A wide pair spans two pitches, under the four columns that its banks serve. Flipped north to
# south, a wide bank has its data pins at the north end and its address and clock at the south.
set south_y [snap $core_y0 $m4_pitch]
set input_orient MY
set weight_orient R0
set south_banks {0 1 2 3}
if {$wide} {
    set south_banks {0 1}
    if {[info exists ::env(FLOW_WIDE_FLIP)] && $::env(FLOW_WIDE_FLIP)} {
        set input_orient R180
        set weight_orient MX

        # Raise the row until the flipped pins lie on M4 tracks
        # The pins sit on tracks with the bank upright; flipped, each pin centre is at the
        # bank's height less its upright offset, half a track away from the upright grid.
        set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
        lassign [$m4_grid getGridY] m4_origin m4_next
        set m4_step [expr {$m4_next - $m4_origin}]
        set ram [[dict get $banks input 0] getMaster]
        set clock_box [lindex [[lindex [[$ram findMTerm clk] getMPins] 0] getGeometry] 0]
        set flipped_centre [expr {[$ram getHeight] - ([$clock_box yMin] + [$clock_box yMax]) / 2}]
        set row_y [expr {round($south_y * $dbu)}]
        while {($row_y + $flipped_centre - $m4_origin) % $m4_step} {
            incr row_y [expr {$dbu / 1000}]
        }
        set south_y [expr {double($row_y) / $dbu}]
    }
}
foreach bank $south_banks {
    set centre [expr {$band_x0 + ($bank + 0.5) * $pair_pitch}]
    if {$wide} {
        set centre [expr {$band_x0 + (2 * $bank + 1) * $pair_pitch}]
    }
    set input [dict get $banks input $bank]
    set weight [dict get $banks weight $bank]
    set width [expr {double([[$input getMaster] getWidth]) / $dbu}]
    set input_x [snap [expr {$centre - $channel / 2.0 - $width}] $site_width]
    set weight_x [snap [expr {$centre + $channel / 2.0}] $site_width]
    place_macro -macro_name [$input getName] -location [list $input_x $south_y] -orientation $input_orient -exact
    place_macro -macro_name [$weight getName] -location [list $weight_x $south_y] -orientation $weight_orient -exact
}

# Find the vertical M5 tracks and the centre of the register file pins on the west edge
# Each register file pin is a 0.024 um square of M4 at the edge, 0.144 um from the next. Where
# an M5 track crosses the pin column, the router drops a via onto every pin and their M5 stubs
# and V5 cuts collide on that one track. With the pins midway between two tracks, each pin is
# reached on its own M4 track from the west, and its via to M5 stands in the halo.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridX] m5_origin m5_next
set m5_step [expr {$m5_next - $m5_origin}]
set regfile_master [[dict get $banks psum 0] getMaster]
set pin_box [lindex [[lindex [[$regfile_master findMTerm {wdata_in[0]}] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Find the M5 supply straps, a pair at each pitch from the core's west edge
set strap_pitch [expr {round($::env(FLOW_M5_STRAP_PITCH) * $dbu)}]
set strap_x0 [expr {[$core xMin] + round($::env(FLOW_M5_STRAP_OFFSET) * $dbu)}]
set strap_x1 [expr {$strap_x0 + round((2.0 * $::env(FLOW_M5_STRAP_WIDTH) + $::env(FLOW_M5_STRAP_SPACING)) * $dbu)}]
set clearance [expr {round($::env(FLOW_REGFILE_STRAP_CLEARANCE) * $dbu)}]

# Place the north row under the link band: psum bank b above columns 2b and 2b+1
# Each bank moves east to the next x that puts its pins midway between two M5 tracks, and
# further by whole tracks until the nearest M5 strap pair to the west of its pins is at least
# the clearance away. A strap 0.8 um from the pins, with its vias to M6, left the router
# shorts to the macro's own supply stripes there.
foreach bank {0 1 2 3} {
    set centre [expr {$band_x0 + ($bank + 0.5) * $pair_pitch}]
    set psum [dict get $banks psum $bank]
    set width [expr {double([[$psum getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$psum getMaster] getHeight]) / $dbu}]
    set psum_x [expr {round(($centre - $width / 2.0) * $dbu)}]
    set offset [expr {($psum_x + $pin_centre - $m5_origin - $m5_step / 2) % $m5_step}]
    if {$offset} {
        set psum_x [expr {$psum_x + $m5_step - $offset}]
    }
    while {($psum_x - $strap_x1) % $strap_pitch < $clearance} {
        set psum_x [expr {$psum_x + $m5_step}]
    }
    set psum_x [expr {double($psum_x) / $dbu}]
    set psum_y [snap [expr {$core_y1 - $::env(FLOW_LINK_BAND) - $height}] $m4_pitch]
    place_macro -macro_name [$psum getName] -location [list $psum_x $psum_y] -orientation R0 -exact
}

# Fix the macros, give each its halo and keep placement out of it
# The register files bring 211 pins out on one edge at 0.144 um, three M4 tracks apart, so that
# edge gets a wider halo for the pin escapes; the RAM pins in the shared channels are half as dense.
set macros {}
set margin [expr {round($halo * $dbu)}]
set pin_margin [expr {round($::env(FLOW_REGFILE_PIN_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    lappend macros $inst
    set west $margin
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set west $pin_margin
    }
    odb::dbBox_create $inst $west $margin $margin $margin
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$core xMin], [$box xMin] - $west)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
        [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]
}

# Stop on a macro outside the core, off the manufacturing grid, or overlapping another
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 904 "Macro [$inst getName] lies outside the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 905 "Macro [$inst getName] is off the manufacturing grid."
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            utl::error FLW 906 "Macros [$inst getName] and [$other getName] overlap."
        }
    }
}
puts "Macros: [llength $macros] placed, halo $halo um, pin channel $channel um"
