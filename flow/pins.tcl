# Pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set middle [format %.3f [expr {$width / 2.0}]]

# Core clock at the southwest corner, core reset at the south end of the west edge
place_pin -pin_name core_clk -layer M6 -location {0 1.5} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M4 -location {0 3.0} -force_to_die_boundary

# Router links on the north edge, fill in the west half and drain in the east half
set_io_pin_constraint -pin_names [get_ports {fill_*}] -region top:0-$middle
set_io_pin_constraint -pin_names [get_ports {drain_*}] -region top:$middle-[format %.3f $width]

# AHB port, fabric clock and reset, and scan on the west edge
set_io_pin_constraint -pin_names [get_ports {ahb_* fab_clk fab_rst_n scan_*}] -region left:*
