# Worst paths of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
estimate_parasitics -placement

# Setup at the slow corner and hold at both corners, by clock
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach clock {core_clk fab_clk} {
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -to [all_registers -clock $clock]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew input} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -fields {fanout slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
