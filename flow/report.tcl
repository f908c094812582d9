# Placement report of nce_top, and the checks that stop the flow

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/place.rpt w]
set faults {}

# Slack by clock
# Clocks are still ideal here, so hold is only indicative.
estimate_parasitics -placement
puts $report "Slack by clock (ns), ideal clocks, placement parasitics\n"
puts $report [format "%-10s %9s %11s %9s %11s %9s" clock setup_wns setup_tns hold_wns hold_tns endpoints]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list $clock]
    foreach delay {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set worst {}
        set total 0.0
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
        if {$worst eq {}} {
            lappend row - -
        } else {
            lappend row [format %.3f $worst] [format %.3f $total]
        }
    }
    lappend row [llength $paths]
    puts $report [format "%-10s %9s %11s %9s %11s %9s" {*}$row]
}

# Unconstrained endpoints
source flow/endpoints.tcl
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained [unconstrained_endpoints $messages]
puts $report "\nUnconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
if {[llength $unconstrained] > 0} {
    lappend faults "[llength $unconstrained] unconstrained endpoints"
}

# Cells and utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$name in [dict values $scan_twins]} {
        set kind scan_flop
    } elseif {[regexp {^sg13g2_(buf|inv)_} $name]} {
        set kind buffer_inverter
    } elseif {[string match sg13g2_tie* $name]} {
        set kind tie
    } elseif {[string match *gcp* $name]} {
        set kind clock_gate
    } else {
        set kind logic
    }
    dict incr counts $kind
    dict incr areas $kind [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_area 0.0
set cell_count 0
puts $report "\nCells\n"
puts $report [format "%-16s %8s %12s" kind count area_um2]
foreach kind {scan_flop clock_gate logic buffer_inverter tie macro} {
    dict incr counts $kind 0
    dict incr areas $kind 0
    set count [dict get $counts $kind]
    set area [expr {double([dict get $areas $kind]) / $dbu / $dbu}]
    puts $report [format "%-16s %8d %12.0f" $kind $count $area]
    if {$kind ne "macro"} {
        incr cell_count $count
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_area [expr {double([dict get $areas macro]) / $dbu / $dbu}]
puts $report [format "%-16s %8d %12.0f" "cells, all" $cell_count $cell_area]
puts $report [format "\nCore %.0f um2, utilization %.1f%% (cells and macros)" \
    $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Macros
# Each must be fixed, inside the core, on the manufacturing grid and clear
# of the others.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[string compare $name [$other getName]] < 0
                && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts $report "\nUnconnected supply pins: $unconnected"
if {$unconnected > 0} {
    lappend faults "$unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
        lappend faults "the $net grid is not joined up"
    }
}

# Routing estimate
# A global route of the placed cells, with the share of each layer that
# the settings keep back for the router, which is then dropped. The router writes its
# congestion report only where overflow is left.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $flow_dir/reports/place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion
set overflow_places 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow_places [regexp -all -line {^violation type} [read $file]]
    close $file
}
puts $report "\nGlobal route of the placement, capacity kept back: $route_adjustments"
puts $report "Congested places: $overflow_places"
utl::teeStringBegin
report_wire_length -summary -global_route
puts $report [utl::teeStringEnd]

close $report
set file [open $flow_dir/reports/place.rpt]
puts [read $file]
close $file

if {[llength $faults] > 0} {
    error "placement faults: [join $faults {; }]"
}
