# Outline from the synthesized netlist

source flow/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cells as scan flops, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the utilization, and the die for the aspect ratio
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin $::env(FLOW_CORE_MARGIN)
set aspect $::env(FLOW_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $::env(FLOW_UTILIZATION)}]
set slope [expr {2.0 * ($aspect - 1.0) * $margin}]
set core_height [expr {(sqrt($slope * $slope + 4.0 * $aspect * $core_area) - $slope) / (2.0 * $aspect)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$aspect * ($core_height + 2.0 * $margin) - 2.0 * $margin}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

# A build may keep another build's die instead (FLOW_DIE_SIZE, width and height in um), as the
# 1.2 GHz grade keeps glb_tile's, so that the top can place either in the same slot
if {[info exists ::env(FLOW_DIE_SIZE)] && $::env(FLOW_DIE_SIZE) ne ""} {
    lassign $::env(FLOW_DIE_SIZE) die_width die_height
    set core_width [expr {$die_width - 2.0 * $margin}]
    set core_height [expr {$die_height - 2.0 * $margin}]
    set rows [expr {$core_height / $row_height}]
    set sites [expr {$core_width / $site_width}]
    if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
        utl::error FLW 907 "The die $::env(FLOW_DIE_SIZE) leaves a core of $rows rows and $sites sites."
    }
    puts "Outline: die fixed at $::env(FLOW_DIE_SIZE) um"
}

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Outline: cells %.1f um2 as scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "Outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
