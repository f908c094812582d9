# Final report of nce_top on extracted wires, and the checks that fail it

source flow/load.tcl
source flow/scenes.tcl
foreach lib $::env(FLOW_LIBS_TYP) {
    read_liberty $lib
}
read_stage final
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes

# The typical corner is reported too, since sign-off times it, though no
# repair looked at it.
define_scene func_typ -mode func -liberty $::env(FLOW_LIBS_TYP)
define_scene shift_typ -mode shift -liberty $::env(FLOW_LIBS_TYP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/final.rpt w]
set faults {}

# Wires
# The kit's rules give one set of values, which every corner takes unless
# wire_capacitance_scale sets its own.
if {[dict size $wire_capacitance_scale] == 0} {
    extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing
} else {
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $flow_dir/reports/final.spef
    read_routed_parasitics $flow_dir/reports/final.spef
}

# Slack by clock
puts $report "Slack by capturing clock (ns), extracted wires\n"
set table [slack_table]
puts $report [join $table \n]
foreach line [lrange $table 1 end] {
    lassign $line scene clock setup_wns setup_tns hold_wns hold_tns
    if {$setup_wns ne "-" && $setup_wns < 0} {
        lappend faults "setup misses by $setup_wns ns at $clock in $scene"
    }
    if {$hold_wns ne "-" && $hold_wns < 0} {
        lappend faults "hold misses by $hold_wns ns at $clock in $scene"
    }
}

puts $report "\nClock latency\n"
foreach scene {func_slow func_typ func_fast} {
    with_output_to_variable latency [list report_clock_latency -scenes $scene]
    puts $report "$scene\n$latency"
}
puts $report "SRAM clock pins and their data registers\n"
puts $report [join [macro_clock_table] \n]
puts $report ""

# Limits of slew, load and fanout
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [utl::teeStringEnd]
set limit_misses [regexp -all -line {VIOLATED} $limits]
puts $report "Slew, load and fanout limits missed: $limit_misses"
if {$limit_misses > 0} {
    puts $report $limits
    lappend faults "$limit_misses pins miss a slew, load or fanout limit"
}

# Port buffers
# Every port that switches needs a buffer or a delay cell of its own on its
# net. A port held by case analysis in both modes never switches.
set held {}
foreach sdc [list $::env(FLOW_SDC) $::env(FLOW_SDC_SHIFT)] {
    set file [open $sdc]
    set pattern {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^]\}\s]+)}
    foreach {line name} [regexp -all -inline -line $pattern [read $file]] {
        dict incr held $name
    }
    close $file
}
set unbuffered {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}
            || ([dict exists $held $name] && [dict get $held $name] == 2)} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
            lappend unbuffered $name
            break
        }
    }
}
puts $report "Ports without a buffer: [llength $unbuffered] $unbuffered"
if {[llength $unbuffered] > 0} {
    lappend faults "[llength $unbuffered] ports without a buffer"
}

# Behind the tree an input that reaches no cell still has a delay from a
# reference pin, and the timer lists the port itself as an unconstrained
# endpoint. Such ports are listed apart and do not fail the report.
source flow/endpoints.tcl
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set messages [utl::teeStringEnd]
set unconstrained {}
set unloaded {}
foreach name [unconstrained_endpoints $messages] {
    set port [get_ports -quiet $name]
    if {$port ne {} && [get_property $port direction] eq "input"} {
        lappend unloaded $name
    } else {
        lappend unconstrained $name
    }
}
puts $report "Unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
puts $report "Inputs that reach no cell: [llength $unloaded] $unloaded"
if {[llength $unconstrained] > 0} {
    lappend faults "[llength $unconstrained] unconstrained endpoints"
}

# Routing
# Overflow is the global route's, read from its report. That stage stops on
# any overflow past the real capacity, so only tracks past the adjusted
# capacity can be left, where the detailed router still finds free tracks.
# The router's own check runs again on the final database.
set overflow unknown
if {[file exists $flow_dir/reports/grt.rpt]} {
    set file [open $flow_dir/reports/grt.rpt]
    regexp {Overflow after the last route: ([0-9]+)} [read $file] -> overflow
    close $file
}
puts $report "\nGlobal route overflow: $overflow tracks over the adjusted capacity, none over the real one"
if {$overflow eq "unknown"} {
    lappend faults "the global route's overflow could not be read"
}

drt::check_drc -output_file $flow_dir/reports/final_drc.rpt
set file [open $flow_dir/reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts $report "Router's check: $markers markers"
if {$markers > 0} {
    lappend faults "$markers markers from the router's check"
}
set antenna_nets [check_antennas]
puts $report "Nets that break an antenna rule: $antenna_nets"
if {$antenna_nets > 0} {
    lappend faults "$antenna_nets nets break an antenna rule"
}
utl::teeStringBegin
report_wire_length -summary -detailed_route
puts $report [utl::teeStringEnd]

# Cells and area
# Fill cells are counted apart, and utilization counts cells and macros.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_fill_* $name]} {
        set kind fill
    } elseif {[string match sg13g2_dlygate* $name]} {
        set kind delay
    } elseif {[string match sg13g2_antennanp $name]} {
        set kind antenna
    } elseif {[string match sg13g2_sdf* $name]} {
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
puts $report "Cells\n"
puts $report [format "%-16s %8s %12s" kind count area_um2]
set cell_count 0
set cell_area 0.0
foreach kind {scan_flop clock_gate logic buffer_inverter delay antenna tie macro fill} {
    dict incr counts $kind 0
    dict incr areas $kind 0
    set area [expr {double([dict get $areas $kind]) / $dbu / $dbu}]
    puts $report [format "%-16s %8d %12.0f" $kind [dict get $counts $kind] $area]
    if {$kind ni {macro fill}} {
        incr cell_count [dict get $counts $kind]
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_area [expr {double([dict get $areas macro]) / $dbu / $dbu}]
puts $report [format "%-16s %8d %12.0f" "cells, no fill" $cell_count $cell_area]
puts $report [format "\nDie %.0f um2, core %.0f um2, utilization %.1f%% (cells and macros)" \
    $die_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts $report "Unconnected supply pins: $unconnected"
if {$unconnected > 0} {
    lappend faults "$unconnected supply pins are not connected"
}

puts $report "\nFaults: [llength $faults]"
foreach fault $faults {
    puts $report "  $fault"
}
close $report

set file [open $flow_dir/reports/final.rpt]
puts [read $file]
close $file

if {[llength $faults] > 0} {
    error "final faults: [join $faults {; }]"
}
