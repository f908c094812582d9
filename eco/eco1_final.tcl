# Release 1.1, stage 3: repair on the extracted wires, fill and the final database

source flow/load.tcl
source flow/scenes.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/eco1_2_route.odb
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes
set_dont_use $dont_use
read_spef $eco_dir/eco1_2_route.spef

set block [ord::get_db_block]
set report [open $eco_dir/reports/final_repair.rpt w]
puts $report "Slack by capturing clock (ns) after routing, extracted wires\n"
puts $report [join [slack_table] \n]
utl::teeStringBegin
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -scenes func_slow
puts $report [utl::teeStringEnd]

# Pins of every signal net, as in the edit stage
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

proc signal_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

# Repair
# Release 1.0's cells are kept from repair and locked, so repair only sizes
# the new cells and adds buffers, and legalization moves only those. Every
# net whose pins changed is routed again, and antennas are repaired on the
# new routes.
set start_status {}
set held {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {![string match eco1_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set before [signal_pins]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $routed_hold_margin
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
set rerouted 0
dict for {name pins} [signal_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::teeStringBegin
global_route -end_incremental
set route_log [utl::teeStringEnd]
set overflow 0
regexp {exceed the adjusted capacity by ([0-9]+) tracks} $route_log -> overflow
set file [open $eco_dir/reports/grt.rpt]
regexp {Overflow after the last route: ([0-9]+)} [read $file] -> edit_overflow
close $file
set file [open $eco_dir/reports/grt.rpt w]
puts $file "Overflow after the last route: [expr {max($overflow, $edit_overflow)}] tracks over the adjusted capacity"
close $file
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_route -output_drc $eco_dir/reports/final_violations.rpt -verbose 1
check_placement

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Report
set violations 0
if {[file exists $eco_dir/reports/final_violations.rpt]} {
    set file [open $eco_dir/reports/final_violations.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $report "\nNets routed again after repair: $rerouted"
puts $report "Router violations left: $violations"
puts $report "Nets that break an antenna rule: [check_antennas]"
close $report
set file [open $eco_dir/reports/final_repair.rpt]
puts [read $file]
close $file
