# Release 1.1, stage 2: detailed routing of the nets that the edit touched

source flow/load.tcl
source flow/scenes.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco1_1_edit.odb
set ::clock_tree_built 1
read_func_scenes

# Route
# Nets that kept their wires are not touched. The router weighs the others
# by their slack, so the functional scenes are loaded.
detailed_route -output_drc $eco_dir/reports/route_violations.rpt -verbose 1
write_db $eco_dir/eco1_2_route.odb
write_def $eco_dir/eco1_2_route.def

# Report
set violations 0
if {[file exists $eco_dir/reports/route_violations.rpt]} {
    set file [open $eco_dir/reports/route_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set report [open $eco_dir/reports/route.rpt w]
puts $report "Router violations left: $violations"
puts $report "Nets that break an antenna rule: [check_antennas]"
close $report
set file [open $eco_dir/reports/route.rpt]
puts [read $file]
close $file

# Parasitics for the repair stage
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $eco_dir/eco1_2_route.spef
