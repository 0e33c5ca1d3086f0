# Netlist of a saved stage for the equivalence check

read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]

# Take the scan outputs off, as the RTL has them tied low
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/$::env(FLOW_STAGE).equivalence.v
puts "Wrote $::env(FLOW_STAGE).equivalence.v"
