# Cells and timing of the synthesized sky130 reference, for the hand-off

set netlist $::env(SKY130_NETLIST)
set sdc $::env(SKY130_SDC)
set out_dir $::env(HANDOFF_DIR)/sky130
set cell_library $::env(SKY130_CELL_LIB)
set macros $::env(SKY130_SRAMS)
set_thread_count $::env(THREADS)
file mkdir $out_dir

source flow/text.tcl

foreach lib [concat [list $cell_library] $::env(SKY130_SRAM_LIBS)] {
    read_liberty $lib
}
set cell_library_name [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__inv_1] 0] library]]

# Census of the netlist text
# The instances are counted from the file itself rather than from the linked
# design, because linking can drop an instance whose cell it does not know.
set instances {}
set unparsed {}
set text [regsub -all {/\*.*?\*/|//[^\n]*} [read_text $netlist] {}]
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || [lindex [split $statement] 0] in {module endmodule input output inout wire assign supply0 supply1}} {
        continue
    }
    if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell name]} {
        dict lappend instances $cell $name
    } else {
        lappend unparsed [string range $statement 0 79]
    }
}
set instance_count [tcl::mathop::+ 0 {*}[lmap {cell names} $instances {llength $names}]]

# Cells by class, by cell name as in the synthesis report
set classes {
    flop             {^sky130_fd_sc_hd__(s?df|s?edf)}
    latch            {^sky130_fd_sc_hd__dl(x|r)}
    clock_gate       {^sky130_fd_sc_hd__s?dlclkp}
    buffer_inverter  {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|bufinv|bufbuf|dly|clkdly)}
    tie              {^sky130_fd_sc_hd__conb}
    macro            {^sky130_sram_}
    logic            {^sky130_fd_sc_hd__}
}
foreach {class pattern} $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
set unmapped {}
dict for {cell names} $instances {
    set lib_cell [get_lib_cells -quiet */$cell]
    set library ""
    if {[llength $lib_cell] == 1} {
        set library [get_name [get_property $lib_cell library]]
    }
    if {!(($library eq $cell_library_name) || ($cell in $macros && $library ne ""))} {
        lappend unmapped [format "%-40s %6d  %s" $cell [llength $names] [lindex $names 0]]
        continue
    }
    foreach {class pattern} $classes {
        if {[regexp $pattern $cell]} {
            dict incr counts $class [llength $names]
            dict set areas $class [expr {[dict get $areas $class] + [llength $names] * [get_property $lib_cell area]}]
            break
        }
    }
}

# The synthesis run counts the cells outside its libraries too
set synthesis_unmapped unread
set synthesis_total unread
if {[file exists $::env(SKY130_CLASSES)]} {
    set classes_text [read_text $::env(SKY130_CLASSES)]
    regexp -line {^unmapped\s+([0-9]+)\s} $classes_text -> synthesis_unmapped
    regexp -line {^total\s+([0-9]+)\s} $classes_text -> synthesis_total
}

set report "sky130 reference: cells of the synthesized netlist\n\n"
append report "Netlist: $netlist\n"
append report "Libraries: $cell_library_name ([file tail $cell_library]) and the SRAM macros [join $macros {, }]\n\n"
append report "Cells by class\n\n"
append report [format "%-16s %8s %14s\n" class cells area_um2]
set total_cells 0
set total_area 0.0
dict for {class count} $counts {
    append report [format "%-16s %8d %14.1f\n" $class $count [dict get $areas $class]]
    incr total_cells $count
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
append report [format "%-16s %8d %14.1f\n" total $total_cells $total_area]
append report "\nArea is the Liberty area of each cell. Classes follow the cell names.\n"

append report "\nUnmapped cells\n\n"
append report "Every instance statement of the netlist file was read, $instance_count instances of [dict size $instances] cells.\n"
append report "Each cell was looked up in the Liberty read in this session: a cell of $cell_library_name,\n"
append report "or one of the named SRAM macros.\n"
append report "Instances of a cell in neither: [expr {$instance_count - $total_cells}]\n"
append report "Statements that could not be read: [llength $unparsed]\n"
append report "The synthesis run's own count (classes.txt): $synthesis_unmapped unmapped of $synthesis_total cells\n"
set faults {}
if {[llength $unmapped] > 0} {
    append report "\nCells that are not library cells (cell, instances, first instance):\n  [join $unmapped "\n  "]\n"
    lappend faults "[llength $unmapped] cells of the netlist are not library cells"
}
if {[llength $unparsed] > 0} {
    append report "\nStatements that could not be read:\n  [join [lrange $unparsed 0 9] "\n  "]\n"
    lappend faults "[llength $unparsed] statements of the netlist could not be read"
}
if {$instance_count == 0} {
    lappend faults "the netlist has no instances"
}
if {$synthesis_unmapped eq "unread"} {
    lappend faults "the synthesis count could not be read from $::env(SKY130_CLASSES)"
} elseif {$synthesis_unmapped > 0} {
    lappend faults "the synthesis run counted $synthesis_unmapped unmapped cells"
}
write_text $out_dir/cells.rpt $report
puts $report
if {[llength $faults] > 0} {
    error "sky130 cells: [join $faults {; }]"
}

# Timing
# No placement exists, so no wire is estimated and every net carries its pin
# loads alone. The library's default wire load is not applied by the timer,
# which the check on the wire capacitance below confirms.
foreach lef $::env(SKY130_LEFS) {
    read_lef $lef
}
read_verilog $netlist
link_design nce_top
set linked [llength [get_cells *]]
if {$linked != $instance_count} {
    error "the linked design has $linked instances, the netlist file $instance_count"
}

utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|does nothing|WARNING|ERROR} $messages]
if {$unmatched > 0} {
    error "$unmatched warnings while reading $sdc"
}

set wire_cap 0.0
set sampled 0
set most_loads 0
foreach net [get_nets *] {
    with_output_to_variable net_text [list report_net -digits 6 $net]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $net_text -> cap]
            || ![regexp {Number of loads: ([0-9]+)} $net_text -> loads]} {
        error "no wire capacitance or load count in the report of [get_full_name $net]"
    }
    set wire_cap [expr {max($wire_cap, $cap)}]
    if {$loads > $most_loads} {
        set most_loads $loads
        set busiest_net [get_full_name $net]
    }
    incr sampled
}
if {$wire_cap != 0} {
    error "nets carry wire capacitance ($wire_cap pF), so a wire model is in force"
}

# Worst path of each capturing clock, one line a path group
proc worst_by_group {clock delay} {
    with_output_to_variable text [list report_checks -path_delay $delay -to [get_clocks $clock] \
        -group_path_count 1 -format end -digits 3]
    set rows {}
    set groups 0
    set group ""
    foreach line [split $text \n] {
        if {[regexp {group (.+)$} $line -> group]} {
            incr groups
            continue
        }
        if {$group ne "" && [regexp {^(\S+) \(\S+\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)} $line -> endpoint required actual slack]} {
            lappend rows [list $clock $group $slack $endpoint]
            set group ""
        }
    }
    if {[llength $rows] == 0 || [llength $rows] != $groups} {
        error "of the $delay paths to $clock, [llength $rows] of $groups path groups could be read"
    }
    return $rows
}

set report "sky130 reference: timing of the synthesized netlist\n\n"
append report "Netlist: $netlist\n"
append report "Constraints: $sdc\n"
foreach clock [all_clocks] {
    set period [get_property $clock period]
    append report [format "Clock %-9s %7.3f ns, %5.1f MHz\n" [get_name $clock] $period [expr {1000.0 / $period}]]
}
append report "Corner: $cell_library_name (ss, 1.60 V, 100 C). The SRAMs have their typical view only.\n\n"
append report "This is a synthesis-level figure. No wire model is used: every net carries only its pin loads\n"
append report "(the wire capacitance of all $sampled nets is 0), and the clocks are ideal. The\n"
append report "synthesized netlist leaves the buffering of high-fanout nets, the resets among them, to\n"
append report "layout, so paths through such nets read far slower here than they would be built. The\n"
append report "net with the most loads ($busiest_net) drives $most_loads pins.\n"
set setup_rows {}
set hold_rows {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    lappend setup_rows {*}[worst_by_group $clock max]
    lappend hold_rows {*}[worst_by_group $clock min]
}
foreach {title rows} [list Setup $setup_rows Hold $hold_rows] {
    append report "\n$title\n\n"
    append report [format "%-9s %-13s %10s  %s\n" clock path_group slack_ns endpoint]
    foreach row $rows {
        append report [format "%-9s %-13s %10s  %s\n" {*}$row]
    }
}
append report "\nA path group other than the clock's own holds the crossing bounds (path delay) or the\n"
append report "recovery and removal checks of the resets (asynchronous).\n"

append report "\nWorst setup path of each clock and path group\n"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    with_output_to_variable paths [list report_checks -path_delay max -to [get_clocks $clock] \
        -group_path_count 1 -format full_clock_expanded -fields {cap slew fanout} -digits 3]
    append report $paths
}
append report "\nWorst hold path of each clock and path group\n"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    with_output_to_variable paths [list report_checks -path_delay min -to [get_clocks $clock] \
        -group_path_count 1 -format full_clock_expanded -fields {cap slew fanout} -digits 3]
    append report $paths
}
write_text $out_dir/timing.rpt $report
