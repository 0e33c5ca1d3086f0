# Picture of a saved stage

foreach lef $::env(FLOW_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $::env(FLOW_IMAGE_PNG)
