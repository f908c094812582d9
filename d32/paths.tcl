# Paths of the 32-die derivative to watch at a stage, in the flow's own view

source flow/load.tcl
source flow/scenes.tcl
source flow/logic_depth.tcl
set stage $::env(D32_STAGE)
read_stage $stage

# Behind the tree the port budgets count from its mean arrival. Placement
# has ideal clocks and estimated wires, later stages the tree, the global
# routes and, once routed, extracted wires or those of a SPEF file (D32_SPEF).
if {$stage ne "6_place"} {
    set ::clock_tree_built 1
}
read_func_scenes
if {[info exists ::env(D32_SPEF)]} {
    read_spef $::env(D32_SPEF)
    set wires "wires from $::env(D32_SPEF)"
} elseif {$stage in {9_route final}} {
    # Extraction reaches the timer only through a SPEF file.
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $flow_dir/reports/watch_$stage.spef
    read_routed_parasitics $flow_dir/reports/watch_$stage.spef
    set wires "extracted wires"
} elseif {$stage eq "8_grt"} {
    estimate_parasitics -global_routing
    set wires "global-route estimate"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}


set lines [list "Stage $stage, func_slow, $wires" ""]
lappend lines [format "%-18s %-46s %-46s %8s %5s" path startpoint endpoint slack depth]
proc watch {label paths} {
    if {[llength $paths] == 0} {
        error "no path found for $label"
    }
    set path [lindex $paths 0]
    lappend ::lines [format "%-18s %-46s %-46s %8.3f %5d" $label \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [logic_depth $path]]
    lappend ::worst $label $path
}

proc cells {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        error "no cell matches $pattern"
    }
    return $found
}

proc pins {pattern} {
    set found [get_pins -quiet $pattern]
    if {[llength $found] == 0} {
        error "no pin matches $pattern"
    }
    return $found
}

# Worst of each clock
foreach clock {core_clk phy_clk apb_clk} {
    watch "worst $clock" [find_timing_paths -scenes func_slow -path_delay max -path_group $clock -group_path_count 1]
}

# Pick loop, urgent flags, pick to row address, die map write enable
# The pick loop runs from the eligibility flags and each class's last pick
# through the scheduler back into the contexts and the last picks. The row
# address path runs from the scheduler's registered pick through the
# contexts' rows to the sequencer's row registers.
set flags [cells {u_die_ctx.flag_* u_sched.after_*}]
watch "pick loop" [find_timing_paths -scenes func_slow -path_delay max -from $flags \
    -to [cells {u_die_ctx.g_die* u_die_ctx.flag_* u_sched.after_*}] -group_path_count 1]
watch "urgent flags" [find_timing_paths -scenes func_slow -path_delay max \
    -to [pins u_die_ctx.flag_urgent_read*/D] -group_path_count 1]
watch "pick to row" [find_timing_paths -scenes func_slow -path_delay max -from [cells u_sched.*] \
    -to [pins u_seq.row_*/D] -group_path_count 1]
watch "die map enable" [find_timing_paths -scenes func_slow -path_delay max \
    -to [pins u_regs.cfg_die_*/D] -group_path_count 1]

# Read paths of the six macros
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
foreach name [lsort $macros] {
    watch "read [lindex [split $name .] 0].[lindex [split $name .] 1]" \
        [find_timing_paths -scenes func_slow -path_delay max -through [pins $name/B_DOUT*] -group_path_count 1]
}

file mkdir $flow_dir/reports
set name [expr {[info exists ::env(D32_SPEF)] ? "watch_${stage}_spef" : "watch_$stage"}]
set file [open $flow_dir/reports/$name.rpt w]
puts $file [join $lines \n]
puts $file ""
foreach {label path} $worst {
    if {[string match "worst *" $label]} {
        continue
    }
    puts $file "\n$label"
    with_output_to_variable text [list report_checks -scenes func_slow -path_delay max \
        -from [get_property $path startpoint] -to [get_property $path endpoint] -fields {cap slew fanout} -digits 3]
    puts $file $text
}
close $file
puts [join $lines \n]
