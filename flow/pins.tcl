# Pins of nce_top by interface and edge

source flow/load.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# Ports by edge
set edge_ports {north {} west {} east {} south {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge {}
    foreach {pattern side} $pin_edges {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    if {$edge eq {}} {
        error "port $name has no edge"
    }
    if {$name ni $clock_ports} {
        dict lappend edge_ports $edge $name
    }
}
if {[llength [dict get $edge_ports south]] > 0} {
    error "ports on the south edge: [dict get $edge_ports south]"
}

# One pin a slot, layers taken in turn, on the track grid of the first layer
proc place_slots {ports edge start pitch layers} {
    set grid [expr {$edge eq "north" ? $::track_pitch_x : $::track_pitch_y}]
    set step [expr {round($pitch / $grid) * $grid}]
    set index 0
    foreach port $ports {
        set along [expr {round(($start + $index * $step) / $grid) * $grid}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            north {set location [list $along $::die_y1]}
            west {set location [list 0 $along]}
            east {set location [list $::die_x1 $along]}
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    return [expr {$start + $index * $step}]
}

# Macro rows
# North pins start east of the north row, and the west channel lies between
# the two macros that stand on the west core edge.
set core [$block getCoreArea]
set north_macro_end 0.0
set west_channel_low 0.0
set west_channel_high $die_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] == [$core yMax]} {
        set north_macro_end [expr {max($north_macro_end, double([$box xMax]) / $dbu)}]
    }
    if {[$box xMin] == [$core xMin] && [$box yMax] == [$core yMax]} {
        set west_channel_high [expr {double([$box yMin]) / $dbu}]
    }
    if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin]} {
        set west_channel_low [expr {double([$box yMax]) / $dbu}]
    }
}
set west_channel_low [expr {$west_channel_low + $macro_halo}]
set west_channel_high [expr {$west_channel_high - $macro_halo}]

# North edge
# ECC starts at the west channel and command and completion follow. The
# reset and core_clk take the slots at the middle of the edge.
set north [lsort -dictionary [dict get $edge_ports north]]
set north [lsearch -all -inline -not $north core_rst_n]
set north [concat [lsearch -all -inline $north ecc_*] [lsearch -all -inline -not $north ecc_*]]
set north_start [expr {$north_macro_end + $macro_halo}]
set middle_slot [expr {int(round(($die_x1 / 2 - $north_start) / $pin_pitch))}]
if {$middle_slot < 1 || $middle_slot > [llength $north]} {
    error "the middle of the north edge lies outside its pins"
}
set north [linsert $north [expr {$middle_slot - 1}] core_rst_n core_clk]
set north_end [place_slots $north north $north_start $pin_pitch $pin_layers_north]
if {$north_end > $die_x1 - $pin_pitch} {
    error "north pins run past the east end"
}

# West edge
# The PHY pins are centred in the channel between the macro rows, with
# phy_clk in their middle.
set west [lsort -dictionary [dict get $edge_ports west]]
set half [expr {[llength $west] / 2}]
set west [linsert $west $half phy_clk]
set west_start [expr {($west_channel_low + $west_channel_high - [llength $west] * $pin_pitch) / 2}]
if {$west_start < $west_channel_low} {
    error "PHY pins do not fit the west channel"
}
place_slots $west west $west_start $pin_pitch $pin_layers_side

# East edge
# APB above the test ports, apb_clk in the middle of the APB pins, the whole
# set centred on the edge.
set east [lsort -dictionary [dict get $edge_ports east]]
set apb [lsearch -all -inline $east apb_*]
set test [lsearch -all -inline -not $east apb_*]
set apb [linsert $apb [expr {[llength $apb] / 2}] apb_clk]
set east [concat $test $apb]
set east_start [expr {($die_y1 - [llength $east] * $pin_pitch) / 2}]
place_slots $east east $east_start $pin_pitch $pin_layers_side

write_stage 2_pins
