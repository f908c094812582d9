# Floorplan of the 130 MHz grade: release 1.1's outline, rows, tracks, SRAMs and pins

source flow/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design nce_top
read_constraints

# Outline, rows, tracks, SRAM places and halos, pins and blockages all come
# from release 1.1's final DEF, so that the grade drops into the same place
# in the chip. The netlist does not size the core here.
set start_def $::env(GRADE_START_DEF)
read_def -floorplan_initialize $start_def

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# What the start must have given
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
if {[llength [$block getRows]] == 0} {
    lappend faults "no rows"
}
if {[llength [$block getTrackGrids]] != 5} {
    lappend faults "[llength [$block getTrackGrids]] track grids, expected Metal1 to Metal5"
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "SRAM [$inst getName] not placed by the start"
        }
    } elseif {[$inst isPlaced]} {
        lappend faults "cell [$inst getName] placed by the start"
    }
}
if {[llength $macros] != 6} {
    lappend faults "[llength $macros] SRAMs, expected 6"
}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend faults "port [$bterm getName] has no pin"
    }
}
if {[llength $faults] > 0} {
    error "the start floorplan $start_def falls short: [join $faults {; }]"
}

# Starting utilization
# Flops count at their scan twin's area, since every one of them is swapped,
# as in the floorplan of release 1.0.
set cell_count 0
set cell_area 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
        incr flop_count
    } elseif {[string match sg13g2_*df* $name] && $name ni [dict values $scan_twins]} {
        error "flop $name of [$inst getName] has no scan twin"
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "FLOORPLAN start $start_def"
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f), %d rows" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_width $core_height \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] [llength [$block getRows]]]
puts "FLOORPLAN cells $cell_count ($flop_count flops at scan size), [format %.0f $cell_area] um2"
puts "FLOORPLAN macros [llength $macros], [format %.0f $macro_area] um2"
puts [format "FLOORPLAN starting utilization (%.0f + %.0f) / %.0f = %.1f%%" $cell_area $macro_area \
    [expr {$core_width * $core_height}] [expr {100 * $utilization}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set box [$inst getBBox]
    puts [format "FLOORPLAN macro %s %s %s at (%.2f, %.2f) to (%.2f, %.2f)" \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# The pins come with the start, so this stage stands for both the
# floorplan and the pin stage of release 1.0.
write_stage 2_pins
