# Picture of the routed layout, supply straps and fill left out so that the cells show

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

save_image -resolution 2.5 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(FLOW_DIR)/layout.png
