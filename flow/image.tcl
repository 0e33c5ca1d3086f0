# Picture of a saved stage

foreach lef $::env(FLOW_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# Leave out fill and taps, and on a routed layout the M8 and M9 straps, which would cover the wiring
set options {}
if {[info exists ::env(FLOW_IMAGE_SIGNALS)]} {
    lappend options -display_option {Layers/M8 false} -display_option {Layers/M9 false}
}
set width 1600
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width {*}$options $::env(FLOW_IMAGE_PNG)
