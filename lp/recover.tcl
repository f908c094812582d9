# Power recovery on the routed database of the low-power base revision

source flow/load.tcl
source flow/scenes.tcl
read_stage 9_route
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes
set_dont_use $dont_use
read_routed_parasitics $flow_dir/9_route.spef

set block [ord::get_db_block]
file mkdir $flow_dir/reports

proc cell_counts {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

proc setup_worst {} {
    return [format %.3f [sta::worst_slack -max]]
}

# Recovery
# Every cell on a path with more setup slack than the flow-to-sign-off gap
# may be sized down or lose a buffer that no longer serves. Spares, port
# buffers and the clock trees are held and stay as they are. Hold is left
# to the hold stage, which repairs it on the new wires.
set before [signal_pins]
set counts_before [cell_counts]
set slack_before [setup_worst]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -recover_power $recover_percent -setup_margin $recover_setup_margin -skip_cell_moves
detailed_placement
unwire_changed $before
global_route -end_incremental
set unwired [unwired_count]
detailed_route -output_drc $flow_dir/reports/recover_violations.rpt -verbose 1
check_placement
write_stage 9_recover

# Report
set report [open $flow_dir/reports/recover.rpt w]
puts $report "Worst setup slack before recovery: $slack_before ns, on the extracted wires of detailed routing"
puts $report "Nets routed again or anew: $unwired"
set counts_after [cell_counts]
puts $report "\nCells by master, before and after\n"
foreach master [lsort [dict keys [dict merge $counts_before $counts_after]]] {
    set old [expr {[dict exists $counts_before $master] ? [dict get $counts_before $master] : 0}]
    set new [expr {[dict exists $counts_after $master] ? [dict get $counts_after $master] : 0}]
    if {$old != $new} {
        puts $report [format "%-28s %7d %7d" $master $old $new]
    }
}
set violations 0
if {[file exists $flow_dir/reports/recover_violations.rpt]} {
    set file [open $flow_dir/reports/recover_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report "\nRouter violations left: $violations"
close $report

set file [open $flow_dir/reports/recover.rpt]
puts [read $file]
close $file

# Parasitics for the hold stage, extracted once the database is written
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $flow_dir/9_recover.spef
