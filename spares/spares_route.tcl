# Release 1.4, stage 2: detailed routing of the spares' new and joined nets

source flow/load.tcl
source flow/scenes.tcl
set spares_dir $::env(SPARES_DIR)
read_db $spares_dir/spares_1_edit.odb
set ::clock_tree_built 1
read_func_scenes

# Route
# Nets that kept their wires are not touched, but the router may move them
# where a new wire needs the room.
detailed_route -output_drc $spares_dir/reports/route_violations.rpt -verbose 1
write_db $spares_dir/spares_2_route.odb

# Report
set violations 0
if {[file exists $spares_dir/reports/route_violations.rpt]} {
    set file [open $spares_dir/reports/route_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set antennas [check_antennas]
set report [open $spares_dir/reports/route.rpt w]
puts $report "Router violations left: $violations"
puts $report "Nets that break an antenna rule: $antennas"
close $report
set file [open $spares_dir/reports/route.rpt]
puts [read $file]
close $file
if {$violations != 0 || $antennas != 0} {
    error "spares: the route left $violations violations and $antennas antenna faults"
}
