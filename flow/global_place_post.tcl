# After global placement

source flow/link_flops.tcl

# Place the pins again, now over the link registers that global placement has settled
source flow/pins.tcl
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)

# Move each link register under its pin, two rows below the north edge of the core
# Global placement leaves some of them a few microns to the side, and detailed placement
# then settles them next to their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top [expr {[[$block getCoreArea] yMax] - round(0.54 * $dbu)}]
set moved 0
dict for {bterm insts} [link_registers $block] {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach inst $insts {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $top
        incr moved
    }
}
puts "Link registers: $moved moved under their pins"

source flow/check_setup.tcl
