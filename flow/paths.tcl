# Worst paths of one mode at one corner on sign-off's extracted wires, for the run records

set flow_dir $::env(FLOW_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set_thread_count $::env(THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# The port budgets follow the mean clock arrival, so the wires come first
read_spef $::env(PATHS_SPEF)

# Constraints behind the tree
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SDC_SHIFT)}]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -all -line {not found|does nothing} $messages] > 0} {
    error "constraints in $sdc match nothing"
}

source flow/logic_depth.tcl

proc path_line {label path} {
    return [format "%-14s %-50s %-50s %8.3f %5d" $label \
        [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [logic_depth $path]]
}

set lines [list "Mode $mode, corner $corner, extracted wires from $::env(PATHS_SPEF)" ""]
lappend lines [format "%-14s %-50s %-50s %8s %5s" check startpoint endpoint slack depth]

# Worst setup and hold path in each clock's own path group
# Reset recovery and the crossing bounds have groups of their own, which
# sign-off's timing reports list.
set delays [expr {$corner eq "fast" ? {min} : {max min}}]
foreach delay $delays {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set paths [find_timing_paths -path_delay $delay -path_group $clock \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no $check path in the group of $clock"
        }
        lappend lines [path_line "$check $clock" [lindex $paths 0]]
    }
}

# Pick loop
# From the eligibility flags and each class's last pick, through the compare
# tree, back into the die contexts and the last picks.
if {$mode eq "func" && $corner eq "slow"} {
    set starts [get_cells -quiet {u_die_ctx.flag_* u_sched.after_*}]
    set ends [get_cells -quiet {u_die_ctx.g_die* u_die_ctx.flag_* u_sched.after_*}]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        error "the pick loop's registers were not found"
    }
    set paths [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no path found in the pick loop"
    }
    lappend lines [path_line "setup pick" [lindex $paths 0]]

    # The urgent read flags, whose term release 1.1 changes, and the die
    # map, whose writes it checks
    foreach {label pattern} {"setup urgent" u_die_ctx.flag_urgent_read*/D "setup die map" u_regs.cfg_die_*/D} {
        set ends [get_pins -quiet $pattern]
        if {[llength $ends] == 0} {
            error "no register matches $pattern"
        }
        set paths [find_timing_paths -path_delay max -to $ends -group_path_count 1]
        if {[llength $paths] == 0} {
            error "no path found to $pattern"
        }
        lappend lines [path_line $label [lindex $paths 0]]
    }
}

# Clock latency
# Earliest and latest arrival of each clock at the register clock pins,
# from the clock pin through the tree, on this corner's wires.
lappend lines "" [format "%-10s %9s %9s %9s" clock earliest latest registers]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
        foreach property {arrival_min_rise arrival_max_rise} {
            set time [get_property $pin $property]
            if {[string is double -strict $time]} {
                lappend arrivals $time
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no clock arrival found for $clock"
    }
    lappend lines [format "%-10s %9.3f %9.3f %9d" $clock [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] [expr {[llength $arrivals] / 2}]]
}

file mkdir $flow_dir/reports
set file [open $flow_dir/reports/paths_${mode}_${corner}.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
