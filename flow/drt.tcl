# Detailed routing of nce_top, and the parasitics of its wires

source flow/load.tcl
source flow/scenes.tcl
read_stage 8_grt
set ::clock_tree_built 1
read_func_scenes
file mkdir $flow_dir/reports

# Route
# The router weighs nets by their slack, so the functional scenes are loaded.
detailed_route -output_drc $flow_dir/reports/drt_violations.rpt -verbose 1
write_stage 9_route

# Report
set report [open $flow_dir/reports/drt.rpt w]
set violations 0
if {[file exists $flow_dir/reports/drt_violations.rpt]} {
    set file [open $flow_dir/reports/drt_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report "Router violations left: $violations"
puts $report "Nets that break an antenna rule: [check_antennas]\n"
utl::teeStringBegin
report_wire_length -summary -detailed_route
puts $report [utl::teeStringEnd]
close $report

set file [open $flow_dir/reports/drt.rpt]
puts [read $file]
close $file

# Parasitics for the hold stage
# Extraction drops the router's patches, so it runs only once the database
# is written, and the hold stage reads its result from the file.
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $flow_dir/9_route.spef
