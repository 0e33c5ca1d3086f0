# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

# Load one corner only, so that every arc of the timing model is of that corner
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name glb_tile_$corner $views/glb_tile_$corner.lib
puts "Views: glb_tile_$corner.lib"

# Write the abstract and the constraints once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/glb_tile.lef
    write_sdc $views/glb_tile.sdc
    puts "Views: glb_tile.lef, glb_tile.sdc"
}
