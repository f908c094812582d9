# Hold of nce_top on extracted wires, fill, and the final database

source flow/load.tcl
source flow/scenes.tcl
read_stage $routed_stage
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes
set_dont_use $dont_use
read_routed_parasitics $flow_dir/$routed_stage.spef

set block [ord::get_db_block]
file mkdir $flow_dir/reports

# Hold
# The wire estimates before routing overstate the load of the long wires
# into the SRAMs, so some of their inputs keep less than the margin once the
# wires are extracted. They get hold cells here. Every net whose pins
# changed or moved then loses its wires and is routed again, since its old
# wires would run to pins that are no longer its own.
set before [signal_pins]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Nets that case analysis holds constant
# The timer gives such a net no slew, so a long one behind a small driver
# is never repaired, while sign-off reads its slew on the extracted wires.
# The ports named in the settings are freed in the functional mode for one
# more pass on the extracted wires, and held at 0 again.
if {[llength $constant_net_ports] > 0} {
    set ports [get_ports $constant_net_ports]
    unset_case_analysis $ports
    repair_design
    set_case_analysis 0 $ports
}

repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement

unwire_changed $before
global_route -end_incremental
set unwired [unwired_count]
detailed_route -output_drc $flow_dir/reports/hold_violations.rpt -verbose 1
check_placement

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# The final database and DEF are written before anything extracts the
# wires, since extraction drops the router's patches.
write_stage final
write_verilog $flow_dir/final.v

# Report
set added [expr {[dict size [signal_pins]] - [dict size $before]}]
set report [open $flow_dir/reports/hold.rpt w]
puts $report "Nets added: $added"
puts $report "Nets routed again or anew: $unwired"
set violations 0
if {[file exists $flow_dir/reports/hold_violations.rpt]} {
    set file [open $flow_dir/reports/hold_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report "Router violations left: $violations"
close $report

set file [open $flow_dir/reports/hold.rpt]
puts [read $file]
close $file
