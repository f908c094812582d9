# Release 1.4, stage 1: spare clusters into release 1.1's routed database, their ties,
# clocks and resets, and incremental global routing

source flow/load.tcl
set spares_dir $::env(SPARES_DIR)
read_db $::env(SPARES_START)
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $spares_dir/reports

# Plan
set spare_cells {}
set spare_ties {}
set spare_joins {}
proc spare_cell {name master x y orient} {
    lappend ::spare_cells [list $name $master $x $y $orient]
}
proc spare_tie {tie net cell pin} {
    lappend ::spare_ties [list $tie $net $cell $pin]
}
proc spare_join {cell pin net} {
    lappend ::spare_joins [list $cell $pin $net]
}
source $spares_dir/plan.tcl

# Fill under the spares
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
# A fill cell that a spare overlaps is removed, and the sites that it frees
# stay available to the next spare in the row.
set fill_removed 0
set taken_by_row {}
foreach spare $spare_cells {
    lassign $spare name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    set right [expr {$x + [$master getWidth]}]
    if {![dict exists $fill_by_row $y]} {
        error "spares: $name is not on a filled row at $y"
    }
    set fills {}
    set covered 0
    foreach fill [dict get $fill_by_row $y] {
        lassign $fill low high inst
        if {$high > $x && $low < $right} {
            incr covered [expr {min($high, $right) - max($low, $x)}]
            if {$inst ne "removed"} {
                odb::dbInst_destroy $inst
                incr fill_removed
                set fill [list $low $high removed]
            }
        }
        lappend fills $fill
    }
    dict set fill_by_row $y $fills
    if {$covered != [$master getWidth]} {
        error "spares: $name at $x $y would cover a cell that is not fill"
    }
    if {[dict exists $taken_by_row $y]} {
        foreach taken [dict get $taken_by_row $y] {
            lassign $taken low high
            if {$high > $x && $low < $right} {
                error "spares: $name at $x $y overlaps another spare"
            }
        }
    }
    dict lappend taken_by_row $y [list $x $right]
}

# Cells
foreach spare $spare_cells {
    lassign $spare name master_name x y orient
    if {[$block findInst $name] ne "NULL"} {
        error "spares: cell $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Ties
# The tie nets are routed globally on their own, held to Metal1 and Metal2.
# The detailed router still takes Metal3 and above for most of them, since a
# branch that runs across the cells finds no free Metal1.
set_routing_layers -signal Metal1-Metal2 -clock $signal_layer_min-$signal_layer_max
global_route -start_incremental
proc pin_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spares: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "spares: $inst_name/$pin is missing or taken"
    }
    return $iterm
}
set tie_nets {}
foreach tie $spare_ties {
    lassign $tie tie_name net_name cell pin
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [pin_of $tie_name L_LO] connect $net
        lappend tie_nets $net_name
    }
    [pin_of $cell $pin] connect $net
}
utl::teeStringBegin
global_route -end_incremental
set tie_route_log [utl::teeStringEnd]
set tie_overflow 0
regexp {exceed the adjusted capacity by ([0-9]+) tracks} $tie_route_log -> tie_overflow

# Clocks and resets
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
global_route -start_incremental
set joined {}
foreach join $spare_joins {
    lassign $join cell pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "spares: no net $net_name"
    }
    [pin_of $cell $pin] connect $net
    dict set joined $net_name 1
}
foreach net_name [dict keys $joined] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::teeStringBegin
global_route -end_incremental
set route_log [utl::teeStringEnd]
set overflow 0
regexp {exceed the adjusted capacity by ([0-9]+) tracks} $route_log -> overflow

foreach spare $spare_cells {
    [$block findInst [lindex $spare 0]] setDoNotTouch 1
}
global_connect

write_db $spares_dir/spares_1_edit.odb

# Report
set report [open $spares_dir/reports/edit.rpt w]
puts $report "Spare cells added: [llength $spare_cells]"
puts $report "Fill cells removed: $fill_removed"
puts $report "Tie nets: [llength $tie_nets]"
puts $report "Clock and reset nets that gained a spare flop: [dict size $joined]"
puts $report "Global route overflow of the tie nets in Metal1 and Metal2: $tie_overflow tracks over the adjusted capacity"
puts $report "Global route overflow of the clock and reset nets: $overflow tracks over the adjusted capacity"
close $report
set report [open $spares_dir/reports/edit.rpt]
puts [read $report]
close $report
