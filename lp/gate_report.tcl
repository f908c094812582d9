# Enable slack of every clock gate on the built trees, at the slow corner

source flow/load.tcl
source flow/scenes.tcl
read_stage $::env(GATE_STAGE)
set ::clock_tree_built 1
read_func_scenes
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne {}} {
    read_routed_parasitics $::env(GATE_SPEF)
    set wires "extracted wires of $::env(GATE_SPEF)"
} else {
    estimate_parasitics -placement
    set wires "placement parasitics"
}

proc path_slack {path} {
    if {$path eq {}} {
        return -
    }
    return [format %.3f [get_property $path slack]]
}

# Gates by the slack at their enable pin
# A gate's enable is checked against the clock at the gate itself, which
# comes earlier than the clock at its registers, so its slack is read here
# on the built tree and not at placement.
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL"} {
        continue
    }
    set name [$inst getName]
    set paths [find_timing_paths -scenes func_slow -path_delay max -to [get_pins $name/GATE] -group_path_count 1]
    if {[llength $paths] == 0} {
        error "clock gate $name has no timed enable path"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set registers [get_fanout -from [get_pins $name/GCLK] -flat -endpoints_only -only_cells]
    set launch [lindex [find_timing_paths -scenes func_slow -path_delay max -from $registers -group_path_count 1] 0]
    set capture [lindex [find_timing_paths -scenes func_slow -path_delay max -to $registers -group_path_count 1] 0]
    lappend rows [list [get_property $path slack] $name [llength $registers] [path_slack $launch] \
        [path_slack $capture] $start]
}

set report [open $flow_dir/reports/gates_$::env(GATE_STAGE).rpt w]
puts $report "Clock gate enables at func_slow, propagated clocks, $wires\n"
puts $report "Beside the enable's slack, the worst setup slack of the paths that start and end at the"
puts $report "gate's registers, whose clock the gate delays.\n"
puts $report [format "%9s  %-48s %6s %9s %9s  %s" enable_ns gate sinks from_ns to_ns enable_from]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack name sinks launch capture start
    puts $report [format "%9.3f  %-48s %6d %9s %9s  %s" $slack $name $sinks $launch $capture $start]
}
close $report

set file [open $flow_dir/reports/gates_$::env(GATE_STAGE).rpt]
puts [read $file]
close $file
