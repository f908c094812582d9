# Global routing of nce_top, antenna repair and timing on the routes

source flow/load.tcl
source flow/scenes.tcl
read_stage 7_cts
set ::clock_tree_built 1
read_func_scenes
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

file mkdir $flow_dir/reports

# Each call's messages are kept, and the overflow is read from the last.
proc route {args} {
    utl::teeStringBegin
    global_route {*}$args
    set ::route_log [utl::teeStringEnd]
}

# Route
# Without -allow_congestion the router stops the stage on overflow past the
# real capacity, and writes where it is to the congestion report. Overflow
# past the adjusted capacity alone is reported and judged by hand.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $flow_dir/reports/grt_congestion.rpt
file delete $congestion
route -congestion_report_file $congestion -verbose
set first_log $route_log

# Antennas
# Diodes go in with a margin below each ratio, and the nets they touch are
# routed again.
route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
route -end_incremental
check_placement
set antenna_nets [check_antennas]

# Repair on the routes
# Setup first, in the functional scenes, then hold with the shift scenes
# too. The wires into the SRAMs change their pins' slew and so their hold
# need, which the placement's estimate did not foresee.
estimate_parasitics -global_routing
route -start_incremental
repair_timing -setup -setup_margin $setup_margin
read_shift_scenes
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
route -end_incremental
check_placement
estimate_parasitics -global_routing

# Overflow gate
# Past route_overflow_limit the stage stops before its database is written,
# so detailed routing can't start. The routes are kept under another name
# to be read.
set overflow 0
regexp {exceed the adjusted capacity by ([0-9]+) tracks} $route_log -> overflow
if {$route_overflow_limit ne {} && $overflow > $route_overflow_limit} {
    write_db $flow_dir/8_grt_overflow.odb
    set report [open $flow_dir/reports/grt.rpt w]
    puts $report "Overflow after the last route: $overflow tracks over the adjusted capacity,\
        $route_overflow_limit allowed\n"
    foreach line [split $route_log \n] {
        if {[regexp {GRT-9038|GRT-9010|GRT-9011} $line]} {
            puts $report $line
        }
    }
    close $report
    error "global route left $overflow tracks over the adjusted capacity, $route_overflow_limit allowed;\
        routes in $flow_dir/8_grt_overflow.odb"
}

write_stage 8_grt

# Report
set report [open $flow_dir/reports/grt.rpt w]
puts $report "Global route, capacity kept back: $route_adjustments\n"
foreach line [split $first_log \n] {
    if {[regexp {GRT-9038|GRT-9010|GRT-9011|Layer |Metal|Total |----} $line]} {
        puts $report $line
    }
}
puts $report "\nOverflow after the last route: $overflow tracks over the adjusted capacity"
puts $report "\nNets that break an antenna rule after repair: $antenna_nets\n"
utl::teeStringBegin
report_wire_length -summary -global_route
puts $report [utl::teeStringEnd]
puts $report "Slack by capturing clock (ns), global-route parasitics\n"
puts $report [join [slack_table] \n]
close $report

set file [open $flow_dir/reports/grt.rpt]
puts [read $file]
close $file
