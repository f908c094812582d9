# Release 1.1, stage 1: the netlist edit on release 1.0's routed database, placement of the new
# cells and incremental global routing

source flow/load.tcl
source flow/scenes.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_func_scenes
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $eco_dir/reports

# Release 1.0 cells and their placement status
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Pins of every signal net, to find the nets that the edit touches
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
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

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
remove_fillers
set before [signal_pins]

# Edit
# The edit list names cells, nets and pins of the release 1.0 netlist and the
# new cells of the patch logic.
set new_cells {}

proc eco_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "eco: cell $name exists already"
    }
    odb::dbInst_create [ord::get_db_block] $master $name
    lappend ::new_cells $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    set net [[ord::get_db_block] findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no cell $inst_name or net $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

source $eco_dir/edits.tcl
global_connect
puts "eco: [llength $new_cells] cells added"

# Placement
# A new cell starts at the mean place of the release 1.0 pins on its nets, or
# of its new neighbours where it has none. Three passes let chains of new
# cells settle between their ends. Legalization then moves only new cells.
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new {}
foreach name $new_cells {
    dict set is_new $name 1
}
set place {}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $new_cells {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_name [[$other getInst] getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[dict exists $is_new $other_name]} {
                    if {![dict exists $place $other_name]} {
                        continue
                    }
                    lassign [dict get $place $other_name] x y
                } else {
                    lassign [pin_place $other] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
foreach name $new_cells {
    if {![dict exists $place $name]} {
        error "eco: cell $name has no placed neighbour"
    }
    set inst [$block findInst $name]
    lassign [dict get $place $name] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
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
check_placement

# Routing guides
# Every net whose pins changed loses its wires and is routed again.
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
puts "eco: $rerouted nets to route"

write_db $eco_dir/eco1_1_edit.odb
write_def $eco_dir/eco1_1_edit.def

# Report
set report [open $eco_dir/reports/edit.rpt w]
puts $report "Cells added: [llength $new_cells]"
puts $report "Nets with changed pins: $rerouted"
close $report

# The overflow of the incremental route, in the form of the layout's global
# route report
set report [open $eco_dir/reports/grt.rpt w]
puts $report "Overflow after the last route: $overflow tracks over the adjusted capacity"
close $report
