# Placement of nce_top

source flow/load.tcl
read_stage 5_stitch
read_constraints
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Global placement
foreach {pattern sites} $place_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}
global_placement -timing_driven -density $place_density

# Slew, load and fanout, which also builds the scan_en tree
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
check_placement

write_stage 6_place
write_verilog $flow_dir/6_place.v
source flow/report.tcl
