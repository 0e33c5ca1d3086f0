# Worst setup path of each group on a routed layout, at one corner (scripts/path_groups.tcl)
# For layouts outside the flow's folders: DEF, SPEF, LEF, Liberty and constraints by name.

foreach lef $::env(GROUPS_LEFS) {
    read_lef $lef
}
define_corners $::env(GROUPS_CORNER)
foreach library $::env(GROUPS_LIBS) {
    read_liberty -corner $::env(GROUPS_CORNER) $library
}
read_def $::env(GROUPS_DEF)
set ::clock_tree_built 1
read_sdc $::env(GROUPS_SDC)
if {![file exists $::env(GROUPS_SPEF)]} {
    puts "FAIL path groups: no parasitics in $::env(GROUPS_SPEF)"
    exit 1
}
read_spef $::env(GROUPS_SPEF)
set_propagated_clock [all_clocks]
puts "Path groups: $::env(GROUPS_DEF) at $::env(GROUPS_CORNER)"
source scripts/path_groups.tcl
report_path_groups $::env(GROUPS_CORNER)
