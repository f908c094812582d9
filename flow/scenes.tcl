# Timing scenes of the stages from the clock tree on, and their slack table

foreach lib $::env(FLOW_LIBS_FAST) {
    read_liberty $lib
}

# Functional constraints
# Wire estimates then follow the kit's extraction rules rather than the
# platform's fitted values, which foretold hold into the SRAMs up to 70 ps
# too well.
proc read_func_constraints {} {
    read_constraints
    set_extraction_rules_file -flow $::env(FLOW_RCX)
}

# Functional mode at both corners
# Behind the tree the port budgets count from its mean arrival, so a stage
# sets clock_tree_built before it calls this.
proc read_func_scenes {} {
    set_mode func
    read_func_constraints
    define_scene func_slow -mode func -liberty $::env(FLOW_LIBS)
    define_scene func_fast -mode func -liberty $::env(FLOW_LIBS_FAST)
}

# Shift mode at both corners
# Shift runs at 40 ns and has setup to spare, so its scenes join after setup
# repair and serve hold repair and the reports.
proc read_shift_scenes {} {
    set sdc $::env(FLOW_SDC_SHIFT)
    utl::teeStringBegin
    read_sdc -mode shift $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found|does nothing} $messages]
    if {$unmatched > 0} {
        error "$unmatched constraints in $sdc match nothing"
    }
    define_scene shift_slow -mode shift -liberty $::env(FLOW_LIBS)
    define_scene shift_fast -mode shift -liberty $::env(FLOW_LIBS_FAST)
    set_mode func
}

# Extracted wires for every scene
# Where wire_capacitance_scale gives a factor for a scene's corner (the last
# part of its name), that scene reads a copy of the file whose capacitance
# unit carries the factor, as sign-off scales the kit's nominal rules.
proc read_routed_parasitics {spef} {
    if {[dict size $::wire_capacitance_scale] == 0} {
        read_spef $spef
        return
    }
    set file [open $spef]
    set text [read $file]
    close $file
    set written {}
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set corner [lindex [split $scene _] end]
        if {![dict exists $::wire_capacitance_scale $corner]} {
            read_spef -corner $scene $spef
            continue
        }
        set scale [dict get $::wire_capacitance_scale $corner]
        set copy [file rootname $spef]_$corner.spef
        if {![dict exists $written $copy]} {
            if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
                error "$spef has no capacitance unit of 1 PF"
            }
            set file [open $copy w]
            puts -nonewline $file $scaled
            close $file
            dict set written $copy 1
        }
        read_spef -corner $scene $copy
    }
}

# Worst and total slack of each capturing clock in each scene, setup and
# hold, as lines of a table
proc slack_table {} {
    set lines [list [format "%-11s %-9s %9s %11s %9s %11s %9s" \
        scene clock setup_wns setup_tns hold_wns hold_tns endpoints]]
    foreach scene [lmap scene [get_scenes] {get_name $scene}] {
        set worst {}
        set total {}
        set count {}
        foreach delay {max min} {
            set paths [find_timing_paths -scenes $scene -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 1]
            foreach path $paths {
                set clock [get_property $path endpoint_clock]
                set key [list [expr {$clock eq {} ? "none" : [get_name $clock]}] $delay]
                set slack [get_property $path slack]
                dict incr count $key
                if {![dict exists $worst $key]} {
                    dict set worst $key $slack
                    dict set total $key 0.0
                }
                dict set worst $key [expr {min($slack, [dict get $worst $key])}]
                if {$slack < 0} {
                    dict set total $key [expr {[dict get $total $key] + $slack}]
                }
            }
        }
        foreach clock [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
            set row [list $scene $clock]
            foreach delay {max min} {
                if {[dict exists $worst [list $clock $delay]]} {
                    lappend row [format %.3f [dict get $worst [list $clock $delay]]] \
                        [format %.3f [dict get $total [list $clock $delay]]]
                } else {
                    lappend row - -
                }
            }
            set endpoints [expr {[dict exists $count [list $clock max]] ? [dict get $count [list $clock max]] : 0}]
            lappend lines [format "%-11s %-9s %9s %11s %9s %11s %9s" {*}$row $endpoints]
        }
    }
    return $lines
}

# Clock arrival at each SRAM port against the mean at the registers that
# launch its write data (A) or capture its read data (B), late, slow corner
proc mean_clock_pin_arrival {cells} {
    set times {}
    foreach cell $cells {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$pin ne {}} {
            lappend times [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $times] == 0} {
        return -
    }
    return [format %.3f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc macro_clock_table {} {
    set lines [list [format "%-32s %-4s %8s %10s %9s" macro port pin_ns registers mean_ns]]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    foreach name [lsort $macros] {
        # a single-port macro reads on its A port
        set sides {A A_DIN* B B_DOUT*}
        if {[[[ord::get_db_block] findInst $name] findITerm B_CLK] eq "NULL"} {
            set sides {A A_DIN* A A_DOUT*}
        }
        foreach {port data} $sides {
            if {[string match *_DIN* $data]} {
                set cells [get_fanin -to [get_pins $name/$data] -flat -startpoints_only -only_cells]
            } else {
                set cells [get_fanout -from [get_pins $name/$data] -flat -endpoints_only -only_cells]
            }
            set names [lsearch -all -inline -not -exact [lmap cell $cells {get_full_name $cell}] $name]
            set arrival [get_property [get_pins $name/${port}_CLK] arrival_max_rise]
            lappend lines [format "%-32s %-4s %8.3f %10d %9s" $name $port $arrival [llength $names] \
                [mean_clock_pin_arrival [get_cells $names]]]
        }
    }
    return $lines
}
