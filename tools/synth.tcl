# glb_tile synthesis

set out $::env(SYNTH_OUT)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, memories last
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register under its RTL name and polarity for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -drop_unread_keeps

# Name the reset pins, which reach the logic only through their synchronizers
set_reset_inputs core_rst_n fab_rst_n

# Read the design
set options [list -top $::env(SYNTH_TOP)]
if {[info exists ::env(N_COL)] && $::env(N_COL) ne ""} {
    lappend options -parameter N_COL=$::env(N_COL)
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build the netlist with the stages that guide the equivalence check
synthesize -stages $out/stages

# Write reports and the netlist
report_results
report_estimate
report_cell_usage -flat > $out/cells.txt
write_netlist -flat $out/$::env(SYNTH_TOP).v
