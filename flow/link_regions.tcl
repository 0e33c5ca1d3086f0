# Link register regions

source flow/link_flops.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set bottom [expr {[$core yMax] - round($::env(FLOW_LINK_BAND) * $dbu)}]

# Keep the first flop of each link input and the last flop of each link output under the north edge
# The pins are placed over these flops, which keeps every link register within 10 um of its pin.
set registers [link_registers $block]
foreach {link x0 x1} [list fill [$core xMin] $middle drain $middle [$core xMax]] {
    set flops {}
    dict for {bterm insts} $registers {
        if {[string match ${link}_* [$bterm getName]]} {
            lappend flops {*}$insts
        }
    }
    set flops [lsort -unique $flops]
    set region [odb::dbRegion_create $block ${link}_link]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $bottom $x1 [$core yMax]
    set group [odb::dbGroup_create $region ${link}_link]
    foreach inst $flops {
        $group addInst $inst
    }
    puts "Link registers: [llength $flops] $link flops in the north band"
}
