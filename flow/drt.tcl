# Detailed routing of nce_top, fill, and the final database

source flow/load.tcl
source flow/scenes.tcl
read_stage 8_grt
set ::clock_tree_built 1
read_func_scenes
file mkdir $flow_dir/reports

# Route
# The router weighs nets by their slack, so the functional scenes are loaded.
detailed_route -output_drc $flow_dir/reports/drt_violations.rpt -verbose 1

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# The final database and DEF are written before anything extracts the
# wires, since extraction drops the router's patches.
write_stage final
write_verilog $flow_dir/final.v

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
