# Scan netlist of a saved stage

read_db $::env(CHECKS_ODB)

# Leave out cells without function, keep the scan ports
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
puts "Wrote [file tail $::env(CHECKS_NETLIST)] from [file tail $::env(CHECKS_ODB)]"
