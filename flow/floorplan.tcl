# Floorplan of nce_top: outline, rows, tracks and macros

source flow/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design nce_top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Area at the start
# Flops count at their scan twin's area, since every one of them is swapped.
set cell_count 0
set cell_area 0.0
set flop_count 0
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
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
if {[llength $macros] != $macro_count} {
    error "expected $macro_count macros, found [llength $macros]"
}

set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
foreach lib [$db getLibs] {
    set site [$lib findSite $row_site]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_count [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set site_count [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_width [expr {$site_count * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts "FLOORPLAN cells $cell_count ($flop_count flops at scan size), [format %.0f $cell_area] um2"
puts "FLOORPLAN macros [llength $macros], [format %.0f $macro_area] um2"
puts [format "FLOORPLAN core (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $macro_area $core_utilization $core_area]
puts [format "FLOORPLAN height sqrt(%.0f / %.1f) = %.1f um, %d rows of %.2f um = %.2f um" \
    $core_area $core_aspect [expr {sqrt($core_area / $core_aspect)}] $row_count $row_height $core_height]
puts [format "FLOORPLAN width %.1f x %.2f um = %d sites of %.2f um = %.2f um" \
    $core_aspect $core_height $site_count $site_width $core_width]
puts [format "FLOORPLAN utilization %.1f%%, aspect %.3f" [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

# Outline and rows
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
if {[$core xMin] != round($core_x0 * $dbu) || [$core yMin] != round($core_y0 * $dbu)
        || [$core xMax] != round($core_x1 * $dbu) || [$core yMax] != round($core_y1 * $dbu)} {
    error "core was moved to ([$core xMin], [$core yMin]) ([$core xMax], [$core yMax]) dbu"
}
puts [format "FLOORPLAN die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
    $die_x1 $die_y1 $core_width $core_height $core_x0 $core_y0]

# Tracks
# Signals get tracks on Metal1 to Metal5 only. The margins are whole
# pitches, so tracks from the die corner meet the cells' pins in every row.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max

# Macros by kind
set macros_of {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    # a single-port macro reads on its A port
    set write_clock [clock_source [$inst findITerm A_CLK]]
    set read_pin [$inst findITerm B_CLK]
    if {$read_pin eq "NULL"} {
        set read_pin [$inst findITerm A_CLK]
    }
    set read_clock [clock_source $read_pin]
    set found {}
    dict for {kind spec} $macro_kinds {
        if {[lrange $spec 0 2] eq [list $master $write_clock $read_clock]} {
            set found $kind
        }
    }
    if {$found eq {}} {
        error "macro [$inst getName] ($master, A on $write_clock, B on $read_clock) is of no known kind"
    }
    dict lappend macros_of $found $inst
}

# Macro rows
# Each row is packed from the west core edge, flush with its own edge, the
# macros of a kind side by side.
foreach {edge kinds} $macro_rows {
    set x $core_x0
    set previous {}
    foreach kind $kinds {
        set slot [lsort -dictionary [lmap inst [dict get $macros_of $kind] {$inst getName}]]
        if {[llength $slot] != [dict get $macro_counts $kind]} {
            error "expected [dict get $macro_counts $kind] macros of kind $kind, found [llength $slot]"
        }
        foreach name $slot {
            set inst [$block findInst $name]
            set master [$inst getMaster]
            set width [expr {double([$master getWidth]) / $dbu}]
            set height [expr {double([$master getHeight]) / $dbu}]
            set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
            if {$edge eq "north"} {
                set y [expr {$core_y1 - $height}]
            } else {
                set y $core_y0
            }
            place_macro -macro_name $name -location [list $x $y] \
                -orientation [lindex [dict get $macro_kinds $kind] 3] -exact
            $inst setPlacementStatus FIRM
            set halo [expr {round($macro_halo * $dbu)}]
            odb::dbBox_create $inst $halo $halo $halo $halo

            set box [$inst getBBox]
            puts [format "FLOORPLAN macro %s %s %s %s at (%.2f, %.2f) to (%.2f, %.2f)" \
                $kind $name [$master getName] [$inst getOrient] \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

            # Gap to the western neighbour
            if {$previous ne {}} {
                set left [[$previous getBBox] xMax]
                set top [expr {max([[$previous getBBox] yMax], [$box yMax])}]
                set bottom [expr {min([[$previous getBBox] yMin], [$box yMin])}]
                odb::dbBlockage_create $block $left $bottom [$box xMin] $top
            }
            set previous $inst
            set x [expr {$x + $width + $macro_gap}]
        }
    }
    if {[[$previous getBBox] xMax] > round($core_x1 * $dbu)} {
        error "macros on the $edge edge run past the core"
    }
}

# Rows stop a halo short of every macro.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage 1_floorplan
