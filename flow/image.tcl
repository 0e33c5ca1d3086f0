# Picture of a saved stage

foreach lef $::env(FLOW_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# Show the floorplan alone: macros, placed cells and pins
# Fill, taps, power straps and every wire are left out. The pins stay, because the
# viewer draws them with their nets.
set options {}
if {[info exists ::env(FLOW_IMAGE_FLOORPLAN)]} {
    foreach option {
        {Instances/Physical/* false}
        {Nets/Power false}
        {Nets/Ground false}
        {{Shape Types/Routing/Segments} false}
        {{Shape Types/Routing/Vias} false}
        {Misc/Instances/Names false}
    } {
        lappend options -display_option $option
    }
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(FLOW_IMAGE_PNG)
