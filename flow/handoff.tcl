# Hand-off views of nce_top and their check

set flow_dir $::env(FLOW_DIR)
set out_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)
source flow/text.tcl

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb
set block [ord::get_db_block]

# Abstract and netlists
# The abstract blocks every layer that the block uses over its whole area,
# so the chip routes across it on TopMetal2 only and never between its wires.
# The plain netlist leaves out the fill cells, which have no function, and
# serves simulation and timing at the chip level. The netlist with supplies
# keeps every cell, for LVS.
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nce_top.lef
    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $out_dir/nce_top.v
    write_verilog -include_pwr_gnd $out_dir/nce_top_pg.v
    exit
}

# Checks of the written views
# Every signal port of the database must be a pin of the LEF and of each
# Liberty model, with the same bus width, and the LEF must have the die's
# size and the supply pins on TopMetal1.
proc port_widths {} {
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        regsub {\[[0-9]+\]$} $name {} base
        dict incr widths $base
    }
    return $widths
}

if {$view eq "check"} {
    set faults {}
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set widths [port_widths]

    set lef [read_text $out_dir/nce_top.lef]
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height]} {
        lappend faults "nce_top.lef has no SIZE"
    } elseif {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
        lappend faults "nce_top.lef is $lef_width x $lef_height um, the die $width x $height um"
    }
    set lef_pins {}
    foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef] {
        regsub {\[[0-9]+\]$} $name {} base
        dict incr lef_pins $base
    }
    dict for {port count} $widths {
        if {![dict exists $lef_pins $port] || [dict get $lef_pins $port] != $count} {
            lappend faults "nce_top.lef lacks $port or some of its $count bits"
        }
    }
    foreach supply {VDD VSS} {
        set pattern "PIN $supply\\s.*?END $supply"
        if {![regexp $pattern $lef body] || ![regexp {LAYER\s+TopMetal1\s} $body]} {
            lappend faults "nce_top.lef has no $supply pin on TopMetal1"
        }
    }
    puts [format "LEF: %.2f x %.2f um, %d ports" $lef_width $lef_height [dict size $lef_pins]]

    foreach corner $::env(HANDOFF_CORNERS) {
        set path $out_dir/nce_top_$corner.lib
        set liberty [read_text $path]
        set bus_widths {}
        foreach {match type from to} [regexp -all -inline \
                {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;[^\}]*?bit_to\s*:\s*(\d+)} $liberty] {
            dict set bus_widths $type [expr {abs($to - $from) + 1}]
        }
        set lib_ports {}
        foreach {match name} [regexp -all -inline {\n\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $liberty] {
            if {![regexp {\[} $name]} {
                dict set lib_ports $name 1
            }
        }
        foreach {match name type} [regexp -all -inline \
                {\n\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?} $liberty] {
            if {[dict exists $bus_widths $type]} {
                dict set lib_ports $name [dict get $bus_widths $type]
            }
        }
        dict for {port count} $widths {
            if {![dict exists $lib_ports $port] || [dict get $lib_ports $port] != $count} {
                lappend faults "nce_top_$corner.lib lacks $port or some of its $count bits"
            }
        }
        puts "Liberty $corner: [dict size $lib_ports] ports"
    }

    # sky130 reference: its netlist, and each report with its sections
    set sky130_reports {
        sky130/cells.rpt   {{Cells by class} {Unmapped cells}}
        sky130/timing.rpt  {Setup Hold}
        sky130/gatesim.rpt {Verdict Runs}
    }
    if {[catch {read_text $out_dir/sky130/nce_top.v} text]} {
        lappend faults $text
    } elseif {![regexp {(^|\n)module nce_top\s*\(} $text]} {
        lappend faults "sky130/nce_top.v has no module nce_top"
    }
    dict for {name titles} $sky130_reports {
        if {[catch {read_text $out_dir/$name} text]} {
            lappend faults $text
            continue
        }
        foreach title $titles {
            if {![regexp -line "^$title\$" $text]} {
                lappend faults "$name has no section $title"
            }
        }
    }

    # The SDCs must stand alone
    foreach name {nce_func.sdc nce_shift.sdc} {
        if {[catch {read_text $out_dir/$name} text]} {
            lappend faults $text
            continue
        }
        set sources [regexp -all -line {^\s*source\s} $text]
        if {$sources > 0} {
            lappend faults "$name sources $sources other files"
        }
        if {![regexp -line {^create_clock\s} $text]} {
            lappend faults "$name creates no clock"
        }
    }

    foreach name [lsort [concat [glob -directory $out_dir -tails *] [glob -nocomplain -directory $out_dir -tails sky130/*]]] {
        if {[file isfile $out_dir/$name]} {
            puts [format "%-28s %12d bytes" $name [file size $out_dir/$name]]
            if {[file size $out_dir/$name] == 0} {
                lappend faults "$name is empty"
            }
        }
    }
    puts "Faults: [llength $faults]"
    foreach fault $faults {
        puts "  $fault"
    }
    if {[llength $faults] > 0} {
        error "hand-off views: [join $faults {; }]"
    }
    exit
}

# Parasitics of one corner
# The corner's SPEF is the nominal extraction with its resistance and
# capacitance units scaled.
set corner $view
set spef $out_dir/nce_top_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $spef.nominal

set scale $::env(HANDOFF_RC_SCALE)
set input [open $spef.nominal]
set output [open $spef w]
while {[gets $input line] >= 0} {
    if {[regexp {^\*(C|R)_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> kind value unit]} {
        set line "*${kind}_UNIT [expr {$value * $scale}] $unit"
    }
    puts $output $line
    if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
        fcopy $input $output
        break
    }
}
close $input
close $output
file delete $spef.nominal
read_spef $spef

# Timing model of one corner
# The port budgets count from the clock arrival on these wires, so the SPEF
# is read before the constraints and again after them, because a load that
# the constraints set is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|does nothing} $messages]
if {$unmatched > 0} {
    error "$unmatched constraints in $sdc match nothing"
}
read_spef $spef

# Worst paths, for the log
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name nce_top_$corner -cell_name nce_top $out_dir/nce_top_$corner.lib
