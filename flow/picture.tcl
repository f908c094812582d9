# Picture of the placed layout, supply straps left out so that the cells show

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/6_place.def

save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    $::env(FLOW_DIR)/layout.png
