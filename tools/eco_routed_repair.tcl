# ECO repair on extracted wires

# Lock every placed cell, so that only the cells that the repair adds or resizes move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair setup and hold to the ECO's targets on the routed layout, resizing first
# The layout tool reroutes and extracts after each round and takes back a round that loses.
# Its design repair and its rerouting of late nets on other layers stay off, since they
# would change nets that the kit update leaves alone.
repair_routed_timing -rounds 3 -skip_design -skip_layers \
    -setup_margin $::env(ECO_SETUP_TARGET) -hold_margin $::env(ECO_HOLD_TARGET) \
    -repair_args {-few_cells -skip_last_gasp} -hold_args $::env(HOLD_REPAIR_ARGS) \
    -extract_args "-ext_model_file $::env(RCX_RULES)"

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
