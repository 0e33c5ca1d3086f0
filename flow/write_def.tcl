# DEF of a saved stage

read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def
puts "Wrote $::env(FLOW_STAGE).def"
