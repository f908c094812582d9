# Clock trees of nce_top, and timing repair at both corners

source flow/load.tcl
source flow/scenes.tcl
read_stage 6_place
read_func_scenes
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_box [$block getCoreArea]

# Port buffers
# Every port that switches gets a buffer of its own beside it, so that the
# wire into the block is driven and loaded by a known cell. Constant ports
# and clock inputs are left out.
buffer_ports -inputs -outputs
detailed_placement

# Repairs take out buffers that stand in series, port buffers too, so each
# buffer on a port's net is held as it is.
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            lappend port_buffers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $port_buffers]
puts "CTS [llength $port_buffers] port buffers held"

# Cells that a derived layout places once the port buffers are in and before
# the trees, so that its flops become sinks of their trees
if {$cts_before_trees ne {}} {
    source $cts_before_trees
}

proc port_location {port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$::core_box xMin]), [$::core_box xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$::core_box yMin]), [$::core_box yMax])}]
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Trees
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew {*}$clock_tree_options

# Roots at the ports
# The tree builder puts each root in the middle of its sinks and joins it to
# the port by one long wire. A buffer just inside the core beside the port
# drives that wire instead. It is common to every sink, so skew stays. It
# is also the buffer that a clock of ten registers or fewer needs, since the
# tree builder can leave such a clock without a tree.
foreach port $clock_ports {
    set buffer [insert_buffer -net $port -buffer_cell $clock_port_buffer -location [port_location $port] \
        -buffer_name ${port}_port -net_name ${port}_trunk]
    set output [[$block findInst [get_full_name $buffer]] findITerm X]
    set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
    if {$loads > $clock_cluster_size} {
        error "$port has no tree, and its port buffer drives $loads sinks"
    }
}
detailed_placement

# A derived layout's work on the built trees, ahead of any repair
if {$cts_after_trees ne {}} {
    source $cts_after_trees
}

# Port budgets from the tree
set ::clock_tree_built 1
read_func_constraints
estimate_parasitics -placement

# Read clock plan
# Each macro of read_plan_kind has its read clock pin hung higher up the
# tree, a level at a time, and the clock behind its capture registers' gate
# delayed, a buffer at a time, until the read path has read_plan_slack. A
# delay is added only while the capture registers' next stage keeps
# read_plan_next_slack.
proc read_slack {macro} {
    set paths [find_timing_paths -scenes func_slow -path_delay max -through [get_pins $macro/B_DOUT*] \
        -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc next_slack {registers} {
    set paths [find_timing_paths -scenes func_slow -path_delay max -from $registers -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc clock_arrival {pin} {
    return [format %.3f [get_property [get_pins $pin] arrival_max_rise]]
}

proc load_count {net} {
    return [expr {[llength [$net getITerms]] - 1}]
}

if {$read_plan_kind ne {}} {
    set read_macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [lrange [dict get $macro_kinds $read_plan_kind] 0 2]
                eq [list $master [clock_source [$inst findITerm A_CLK]] [clock_source [$inst findITerm B_CLK]]]} {
            lappend read_macros $inst
        }
    }
    if {[llength $read_macros] != 2} {
        error "expected 2 [string map {_ { }} $read_plan_kind] macros, found [llength $read_macros]"
    }

    foreach inst $read_macros {
        set macro [$inst getName]
        set clock_pin [$inst findITerm B_CLK]
        set before [clock_arrival $macro/B_CLK]
        set slack_before [read_slack $macro]

        # Macro clock pin up the tree
        set moves 0
        while {[read_slack $macro] < $read_plan_slack && $moves < $read_plan_macro_levels} {
            set net [$clock_pin getNet]
            set driver [driver_of $net]
            set buffer [$driver getInst]
            if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
                break
            }
            set parent [[lindex [signal_inputs $buffer] 0] getNet]
            if {[load_count $parent] >= $clock_cluster_size} {
                break
            }
            $clock_pin disconnect
            $clock_pin connect $parent
            if {[load_count $net] == 0} {
                $driver disconnect
                [lindex [signal_inputs $buffer] 0] disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
            estimate_parasitics -placement
            incr moves
        }

        # Capture registers behind their gate
        set captures [get_fanout -from [get_pins $macro/B_DOUT*] -flat -endpoints_only -only_cells]
        set gates {}
        foreach capture $captures {
            set gate [driver_of [[[$block findInst [get_full_name $capture]] findITerm CLK] getNet]]
            while {$gate ne {} && [[[$gate getInst] getMaster] findMTerm GCLK] eq "NULL"} {
                set gate [driver_of [[lindex [signal_inputs [$gate getInst]] 0] getNet]]
            }
            if {$gate eq {}} {
                error "capture register [get_full_name $capture] of $macro has no clock gate"
            }
            dict set gates [[$gate getInst] getName] 1
        }
        if {[dict size $gates] != 1} {
            error "the capture registers of $macro sit behind [dict size $gates] clock gates, expected 1"
        }
        set gate [$block findInst [lindex [dict keys $gates] 0]]
        set gated [get_fanout -from [get_pins [$gate getName]/GCLK] -flat -endpoints_only -only_cells]
        if {[llength $gated] != [llength $captures]} {
            error "the gate [$gate getName] clocks [llength $gated] registers, not only the [llength $captures] captures"
        }
        set delays 0
        while {[read_slack $macro] < $read_plan_slack && $delays < $read_plan_delays
                && [next_slack $captures] > $read_plan_next_slack} {
            insert_buffer -net [[$gate findITerm GCLK] getNet] -buffer_cell $read_plan_delay_cell \
                -buffer_name [$gate getName]_delay$delays -net_name [$gate getName]_delay$delays
            estimate_parasitics -placement
            incr delays
        }
        set first [get_full_name [lindex $captures 0]]
        puts [format "CTS read plan %s: clock pin %s to %s ns (%d levels up), captures %s ns (%d delays),\
            read slack %.3f to %.3f ns, next stage %.3f ns" $macro $before [clock_arrival $macro/B_CLK] $moves \
            [clock_arrival $first/CLK] $delays $slack_before [read_slack $macro] [next_slack $captures]]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Setup, then hold with the shift scenes too
repair_timing -setup -setup_margin $setup_margin
read_shift_scenes
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Legal placement
detailed_placement
check_placement

write_stage 7_cts

# Report
# Each tree is walked from its port through buffers, inverters and clock
# gates, and its cells' spread and the root's distance from the port are
# listed.
proc tree_cells {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[tree_cells [$output getNet]]
            }
        }
    }
    return $cells
}

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/cts.rpt w]
puts $report "Clock trees\n"
puts $report [format "%-9s %6s %16s %9s %24s" clock cells root_um from_port extent_um]
foreach port $clock_ports {
    set cells [tree_cells [[$block findBTerm $port] getNet]]
    set root [lindex $cells 0]
    lassign [port_location $port] port_x port_y
    lassign [$root getLocation] root_x root_y
    set root_x [expr {double($root_x) / $dbu}]
    set root_y [expr {double($root_y) / $dbu}]
    set xs [lsort -real [lmap inst $cells {expr {double([lindex [$inst getLocation] 0]) / $dbu}}]]
    set ys [lsort -real [lmap inst $cells {expr {double([lindex [$inst getLocation] 1]) / $dbu}}]]
    puts $report [format "%-9s %6d %16s %9.1f %24s" $port [llength $cells] \
        [format "(%.0f, %.0f)" $root_x $root_y] [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}] \
        [format "(%.0f, %.0f) (%.0f, %.0f)" [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]]
}

puts $report "\nClock latency\n"
foreach scene {func_slow func_fast} {
    with_output_to_variable latency [list report_clock_latency -scenes $scene]
    puts $report "$scene\n$latency"
}
puts $report "SRAM clock pins and their data registers\n"
puts $report [join [macro_clock_table] \n]
puts $report ""
puts $report "Slack by capturing clock (ns), placement parasitics\n"
puts $report [join [slack_table] \n]

set delay_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr delay_cells
    }
}
puts $report "\nDelay cells $delay_cells"
puts $report "Instances [llength [$block getInsts]]"
close $report

set file [open $flow_dir/reports/cts.rpt]
puts [read $file]
close $file
