# Worst setup path of each group at the slow corner on a saved stage (scripts/path_groups.tcl)
# Placed stages are timed on placement estimates, the final layout on its extracted wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
if {$::env(FLOW_STAGE) eq "6_final"} {
    # The routed layout as the final report extracted it
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[string match "5_*" $::env(FLOW_STAGE)]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

source scripts/path_groups.tcl
report_path_groups slow
