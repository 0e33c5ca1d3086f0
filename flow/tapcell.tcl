# Rows and taps

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [$db findMaster $::env(TAP_CELL_NAME)]

# Cut the rows around each macro and its halo, which differs by side
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach row [$block getRows] {
        set piece [$row getBBox]
        if {[$piece yMax] <= $y0 || [$piece yMin] >= $y1 || [$piece xMax] <= $x0 || [$piece xMin] >= $x1} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        lassign [$row getOrigin] left bottom
        set name [$row getName]
        set orient [$row getOrient]
        set before [expr {($x0 - $left) / $step}]
        set after [expr {max(0, [$piece xMax] - $x1) / $step}]
        set start [expr {[$piece xMax] - $after * $step}]
        odb::dbRow_destroy $row
        if {$before > 0} {
            odb::dbRow_create $block ${name}_w $site $left $bottom $orient HORIZONTAL $before $step
        }
        if {$after > 0} {
            odb::dbRow_create $block ${name}_e $site $start $bottom $orient HORIZONTAL $after $step
        }
    }
}

# Block the gaps too narrow for a tap and a cell, and drop their rows
set row_min [expr {round($::env(FLOW_ROW_MIN) * $dbu)}]
set blocked 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box getDX] < $row_min} {
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        odb::dbRow_destroy $row
        incr blocked
    }
}

# Place a tap at both ends of every row and at the pitch between
# The stock tap step places none in rows under 14 um, as in the pin channels between the banks.
set tap_width [$tap getWidth]
set pitch [expr {round($::env(FLOW_TAP_PITCH) * $dbu)}]
set taps 0
set rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set first [$box xMin]
    set last [expr {[$box xMax] - $tap_width}]
    set steps [expr {max(1, int(ceil(double($last - $first) / $pitch)))}]
    set places {}
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$first + ($last - $first) * $step / $steps / $site_width * $site_width}]
        if {[lsearch -exact $places $x] < 0} {
            lappend places $x
        }
    }
    foreach x $places {
        set inst [odb::dbInst_create $block $tap TAP_$taps]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr taps
    }
    incr rows
}
puts "Taps: $taps in $rows rows, $blocked narrow gaps blocked"
