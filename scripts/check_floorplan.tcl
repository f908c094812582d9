# Floorplan and scan targets of nce_top, held against the layout's settings and DEFs

source $::env(FLOW_SETTINGS)
set lefs $::env(FLOW_LEFS)
set libs $::env(FLOW_LIBS)
set sdc $::env(FLOW_SDC)
set floor_def $::env(FLOOR_DEF)
set placed_def $::env(PLACED_DEF)

# A sized outline is the floorplan stage's, cells and macros over the target
# utilization. A fixed one is taken from another layout's DEF, so the
# settings' utilization sizes nothing, and only the measured figure is held
# to the target.
set outline [expr {[info exists ::env(FLOOR_OUTLINE)] ? $::env(FLOOR_OUTLINE) : "sized"}]
if {$outline ni {sized fixed}} {
    error "FLOOR_OUTLINE is $outline, not sized or fixed"
}

set misses 0
proc miss {text} {
    incr ::misses
    puts "MISS $text"
}
proc pass {text} {
    puts "ok   $text"
}

# Targets
set target_period [expr {[info exists ::env(FLOOR_PERIOD)] ? $::env(FLOOR_PERIOD) : 8.695}]
if {![string is double -strict $target_period]} {
    error "FLOOR_PERIOD is $target_period, not a period in ns"
}
set target_utilization 0.53
set target_aspect 4.0
set least_halo 5.0
# The descriptor queue's master follows its depth: 256 descriptors in the
# 16-die block, 512 in the 32-die derivative (FLOOR_QUEUE_MASTER).
set queue_master [expr {[info exists ::env(FLOOR_QUEUE_MASTER)] ? $::env(FLOOR_QUEUE_MASTER)
    : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
# Release 1.7 keeps its descriptor queue in one macro (FLOOR_MACRO_COUNT).
set target_macro_count [expr {[info exists ::env(FLOOR_MACRO_COUNT)] ? $::env(FLOOR_MACRO_COUNT) : 6}]
if {![string is integer -strict $target_macro_count] || $target_macro_count < 1} {
    error "FLOOR_MACRO_COUNT is $target_macro_count, not a count of macros"
}
set target_macros [list \
    program_staging  {RM_IHPSG13_2P_512x32_c2_bm_bist core_clk phy_clk  north R0} \
    read_staging     {RM_IHPSG13_2P_512x32_c2_bm_bist phy_clk  core_clk south MX} \
    descriptor_queue [list $queue_master core_clk core_clk south MX]]
set target_edges {
    ecc_* north  cmd_* north  cpl_* north  core_* north
    phy_* west
    apb_* east  test_mode east  scan_* east
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set clock_ports {core_clk phy_clk apb_clk}
set target_pin_pitch 2.4

# Settings
if {$outline eq "sized" && abs($core_utilization - $target_utilization) > 1e-6} {
    miss "settings: utilization $core_utilization, target $target_utilization"
}
if {abs($core_aspect - $target_aspect) > 1e-6} {
    miss "settings: aspect $core_aspect, target $target_aspect"
}
dict for {kind spec} $target_macros {
    set edge [lindex $spec 3]
    set orient [lindex $spec 4]
    if {![dict exists $macro_kinds $kind]} {
        miss "settings: no macro kind $kind"
        continue
    }
    if {[lindex [dict get $macro_kinds $kind] 3] ne $orient} {
        miss "settings: $kind turned [lindex [dict get $macro_kinds $kind] 3], target $orient"
    }
    if {![dict exists $macro_rows $edge] || $kind ni [dict get $macro_rows $edge]} {
        miss "settings: $kind not in the $edge row"
    }
}
foreach {pattern edge} $pin_edges {
    if {$edge eq "south"} {
        miss "settings: $pattern on the south edge"
    }
    foreach {target_pattern target_edge} $target_edges {
        if {[string match $target_pattern $pattern] && $edge ne $target_edge} {
            miss "settings: $pattern on the $edge edge, target $target_edge"
        }
    }
}
if {$macro_halo < $least_halo} {
    miss "settings: macro halo $macro_halo um, at least $least_halo um"
}
if {$signal_layer_max ni $signal_layers} {
    miss "settings: signals routed up to $signal_layer_max"
}
if {$top_supply_layer ne "TopMetal1"} {
    miss "settings: supply grid up to $top_supply_layer, target TopMetal1"
}
if {$misses == 0} {
    pass "settings in $::env(FLOW_SETTINGS)"
}

# Utilization at the floorplan, from the netlist with its scan flops
set floor_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $floor_db $lef
}
odb::read_def [$floor_db getTech] $floor_def
set floor_block [[$floor_db getChip] getBlock]
set dbu [$floor_block getDefUnits]
set area 0
foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
set core [$floor_block getCoreArea]
set utilization [expr {double($area) / ([$core dx] * [$core dy])}]
if {abs($utilization - $target_utilization) > 0.01} {
    miss [format "utilization at the floorplan %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
    pass [format "utilization at the floorplan %.1f%%%s" [expr {100 * $utilization}] \
        [expr {$outline eq "fixed" ? ", on a fixed outline" : ""}]]
}

# Outline from the floorplan's own arithmetic
# A sized outline must be exactly the one that the target utilization gives:
# cells with every flop at its scan twin's size plus macros, over the target,
# a core of the target aspect in whole rows and sites. The scan DEF already
# holds the twins, so its sum equals the floorplan stage's count from the
# synthesized netlist.
if {$outline eq "sized"} {
    set site [[lindex [$floor_block getRows] 0] getSite]
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set cell_count 0
    set flop_count 0
    set cell_area 0.0
    set macro_count 0
    set macro_area 0.0
    foreach inst [$floor_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr macro_count
            set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            continue
        }
        set name [$master getName]
        if {[dict exists $scan_twins $name]} {
            set master [$floor_db findMaster [dict get $scan_twins $name]]
            incr flop_count
        } elseif {$name in [dict values $scan_twins]} {
            incr flop_count
        }
        incr cell_count
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set row_count [expr {int(round(sqrt($core_area / $target_aspect) / $row_height))}]
    set core_height [expr {$row_count * $row_height}]
    set site_count [expr {int(round($target_aspect * $core_height / $site_width))}]
    set core_width [expr {$site_count * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    puts [format "     outline: cells %d (%d flops at scan size), %.0f um2, in %s" $cell_count $flop_count $cell_area $floor_def]
    puts [format "     outline: macros %d, %.0f um2" $macro_count $macro_area]
    puts [format "     outline: core (%.0f + %.0f) / %.2f = %.0f um2" $cell_area $macro_area $target_utilization $core_area]
    puts [format "     outline: height sqrt(%.0f / %.1f) = %.1f um, %d rows of %.2f um = %.2f um" \
        $core_area $target_aspect [expr {sqrt($core_area / $target_aspect)}] $row_count $row_height $core_height]
    puts [format "     outline: width %.1f x %.2f um = %d sites of %.2f um = %.2f um" \
        $target_aspect $core_height $site_count $site_width $core_width]

    set floor_die [$floor_block getDieArea]
    set real_rows [expr {double([$core dy]) / [$site getHeight]}]
    set real_sites [expr {double([$core dx]) / [$site getWidth]}]
    set real_die [format "%.2f x %.2f um" [expr {double([$floor_die dx]) / $dbu}] [expr {double([$floor_die dy]) / $dbu}]]
    set sized_die [format "%.2f x %.2f um" $die_width $die_height]
    if {$real_rows != $row_count || $real_sites != $site_count} {
        miss [format "outline: core of %g rows and %g sites in %s, %d rows and %d sites at %.0f%%" \
            $real_rows $real_sites $floor_def $row_count $site_count [expr {100 * $target_utilization}]]
    } elseif {$real_die ne $sized_die} {
        miss "outline: die $real_die in $floor_def, $sized_die at the settings' margins"
    } else {
        pass [format "outline: core of %d rows and %d sites, die %s, as %.0f%% gives" \
            $row_count $site_count $real_die [expr {100 * $target_utilization}]]
    }
}

# Placed layout
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Outline
foreach {name box} [list core $core die $die] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    if {abs($aspect / $target_aspect - 1) > 0.02} {
        miss [format "%s aspect %.3f, target %.1f" $name $aspect $target_aspect]
    } else {
        pass [format "%s %.2f x %.2f um, aspect %.3f" $name \
            [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $aspect]
    }
}
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    incr area [expr {[$master getWidth] * [$master getHeight]}]
}
pass [format "utilization after placement %.1f%%" [expr {100.0 * $area / ([$core dx] * [$core dy])}]]

# The placed layout keeps the sized outline.
if {$outline eq "sized"} {
    set placed_rows [expr {double([$core dy]) / [$site getHeight]}]
    set placed_sites [expr {double([$core dx]) / [$site getWidth]}]
    set placed_die [format "%.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    if {$placed_rows != $row_count || $placed_sites != $site_count || $placed_die ne $sized_die} {
        miss [format "outline: core of %g rows and %g sites, die %s in %s, %d rows and %d sites, die %s at %.0f%%" \
            $placed_rows $placed_sites $placed_die $placed_def $row_count $site_count $sized_die \
            [expr {100 * $target_utilization}]]
    } else {
        pass "outline of $placed_def as sized"
    }
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::clock_ports} {
                return [expr {$inverted ? "[$bterm getName]_inverted" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            if {[string match *inv* [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set iterm [lindex [signal_inputs $inst] 0]
        } else {
            return {}
        }
    }
    return {}
}

# Macros: kind, edge, orientation and keep-out
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != $target_macro_count} {
    miss "[llength $macros] macros, target $target_macro_count"
}
set halo [expr {round($macro_halo * $dbu)}]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set placement_blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
set west_ends {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    # a single-port macro reads on its A port
    set read_pin [$inst findITerm B_CLK]
    if {$read_pin eq "NULL"} {
        set read_pin [$inst findITerm A_CLK]
    }
    set spec [list [[$inst getMaster] getName] [clock_source [$inst findITerm A_CLK]] [clock_source $read_pin]]
    set kind {}
    dict for {candidate target} $target_macros {
        if {[lrange $target 0 2] eq $spec} {
            set kind $candidate
        }
    }
    if {$kind eq {}} {
        miss "macro $name ($spec) is of no known kind"
        continue
    }
    lassign [dict get $target_macros $kind] master write_clock read_clock edge orient
    if {$edge eq "north" && [$box yMax] != [$core yMax] || $edge eq "south" && [$box yMin] != [$core yMin]} {
        miss "macro $name ($kind) is not flush with the $edge core edge"
    }
    if {[$inst getOrient] ne $orient} {
        miss "macro $name ($kind) is turned [$inst getOrient], target $orient"
    }
    dict lappend west_ends $kind [$box xMin]

    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL" || min([$inst_halo xMin], [$inst_halo yMin], [$inst_halo xMax], [$inst_halo yMax]) < $halo} {
        miss "macro $name has no halo of $macro_halo um"
    }
    foreach row $row_boxes {
        if {[$row xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row xMax]
                && [$row yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row yMax]} {
            miss "macro $name has a row inside its halo"
            break
        }
    }

    # The gap to the next macro east along the same edge is blocked.
    foreach other $macros {
        set other_box [$other getBBox]
        set gap [expr {[$other_box xMin] - [$box xMax]}]
        set same_edge [expr {[$other_box yMin] == [$box yMin] || [$other_box yMax] == [$box yMax]}]
        if {$other eq $inst || !$same_edge || $gap <= 0 || $gap > 2 * $halo + $dbu} {
            continue
        }
        set covered 0
        foreach blockage $placement_blockages {
            if {[$blockage xMin] <= [$box xMax] && [$blockage xMax] >= [$other_box xMin]
                    && [$blockage yMin] <= min([$box yMin], [$other_box yMin])
                    && [$blockage yMax] >= min([$box yMax], [$other_box yMax])} {
                set covered 1
            }
        }
        if {!$covered} {
            miss "gap between $name and [$other getName] has no placement blockage"
        }
    }
}
if {[dict exists $west_ends read_staging] && [dict exists $west_ends descriptor_queue]
        && [tcl::mathfunc::max {*}[dict get $west_ends read_staging]] > [tcl::mathfunc::min {*}[dict get $west_ends descriptor_queue]]} {
    miss "descriptor queue macros are not east of the read staging macros"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo && [$macro_box xMin] - $halo < [$box xMax]
                && [$box yMin] < [$macro_box yMax] + $halo && [$macro_box yMin] - $halo < [$box yMax]} {
            miss "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}
pass "[llength $macros] macros checked for kind, edge, orientation and keep-out"

# Pins: each interface on its edge, none on the south edge, core_clk at the middle
set edge_tolerance [expr {2 * $dbu}]
set pin_x {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach shape [$bterm getBPins] {
            foreach pin_box [$shape getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne "TopMetal1"} {
                    miss "supply pin $name is on [[$pin_box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge {}
    if {$y >= [$die yMax] - $edge_tolerance} {
        set edge north
    } elseif {$y <= [$die yMin] + $edge_tolerance} {
        set edge south
    } elseif {$x <= [$die xMin] + $edge_tolerance} {
        set edge west
    } elseif {$x >= [$die xMax] - $edge_tolerance} {
        set edge east
    }
    set target {}
    foreach {pattern side} $target_edges {
        if {[string match $pattern $name]} {
            set target $side
            break
        }
    }
    if {$edge eq "south"} {
        miss "pin $name is on the south edge"
    } elseif {$edge ne $target} {
        miss "pin $name is on the [expr {$edge eq {} ? {no} : $edge}] edge, target $target"
    }
    foreach shape [$bterm getBPins] {
        foreach pin_box [$shape getBoxes] {
            if {[[$pin_box getTechLayer] getName] ni $signal_layers} {
                miss "pin $name is on [[$pin_box getTechLayer] getName]"
            }
        }
    }
    if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die xMax]) / 2) > 5 * $dbu} {
        miss "core_clk is [format %.1f [expr {double($x) / $dbu}]] um from the west end, not at the middle"
    }
    dict set pin_x $name $x
}

# The pins stage puts core_clk in the slot nearest the middle of the north
# edge and core_rst_n in the slot west of it, so only core_clk is held to
# one pitch of the middle and core_rst_n is held to the next slot.
set pitch [expr {round($target_pin_pitch * $dbu)}]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict exists $pin_x core_clk] && [dict exists $pin_x core_rst_n]} {
    set clock_x [dict get $pin_x core_clk]
    set reset_x [dict get $pin_x core_rst_n]
    if {abs($clock_x - $middle) > $pitch} {
        miss [format "core_clk is %.2f um from the middle of the north edge, more than a pin pitch of %.1f um" \
            [expr {double($clock_x - $middle) / $dbu}] $target_pin_pitch]
    }
    if {abs($reset_x - $clock_x) > $pitch} {
        miss [format "core_rst_n is %.2f um from core_clk, not in the next slot" [expr {double($reset_x - $clock_x) / $dbu}]]
    }
} else {
    miss "core_clk or core_rst_n has no pin"
}
pass "[llength [$block getBTerms]] pins checked for edge and layer"

# Routing layers: no tracks above Metal5, nothing on TopMetal2, supply pins on TopMetal1
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    if {$layer ni $signal_layers} {
        miss "tracks on $layer"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                miss "supply net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}
pass "routing layers checked"

# Scan chains
# Each chain is followed from scan_in through SCD and Q to its scan_out,
# past the buffers, inverter pairs and hold delay cells that placement and
# repair may have added. A load
# comes with the count of inversions in front of it.
proc loads_through_buffers {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net inversions]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} $master]} {
                set next [expr {$inversions + [string match *inv* $master]}]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] $next
                    }
                }
            } else {
                lappend loads $iterm $inversions
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads $bterm $inversions
        }
    }
    return $loads
}

set twins [dict values $scan_twins]
set domain_of {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $twins} {
        dict set domain_of $inst [clock_source [$inst findITerm CLK]]
    } elseif {[dict exists $scan_twins $master]} {
        incr plain_flops
    }
}
if {$plain_flops > 0} {
    miss "$plain_flops flops were not swapped for scan flops"
}

proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[dict exists $::domain_of $inst]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || [string match *inv* [[$inst getMaster] getName]]} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

# Tie net of an input, or nothing if no tie cell drives it
proc tie_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [driver_of $net]] eq {}} {
        return {}
    }
    return [expr {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] ? [$net getName] : {}}]
}

# Spare flops, listed in the spare map, stand in no chain. A map written after a
# metal-only fix has one more column, used_by, the fix cell that took each spare,
# and release 1.6's map two more, free_running and reset_domain.
set spare_flops {}
set fix_flops {}
if {[info exists ::env(FIX_MAP)] && ![info exists ::env(SPARE_MAP)]} {
    miss "fix map $::env(FIX_MAP) given without a spare map"
}
if {[info exists ::env(SPARE_MAP)]} {
    set spare_map $::env(SPARE_MAP)
    set map_misses $misses
    set header "name,kind,master,cluster,x_um,y_um,orient,domain,clock_net,reset_net"
    if {[catch {open $spare_map} channel]} {
        miss "spare map $spare_map can't be read"
        set lines {}
    } else {
        set lines [split [string trimright [read $channel] "\n"] "\n"]
        close $channel
        if {[lindex $lines 1] eq "$header,used_by"} {
            append header ",used_by"
        } elseif {[lindex $lines 1] eq "$header,free_running,reset_domain"} {
            append header ",free_running,reset_domain"
        }
        if {![string match #* [lindex $lines 0]] || [lindex $lines 1] ne $header} {
            miss "spare map $spare_map has no comment and header line"
        }
    }
    set field_count [llength [split $header ,]]

    # The fix's flops, by spare, from the fix map's rows with the flop master
    set fix_names {}
    if {[info exists ::env(FIX_MAP)]} {
        set fix_map $::env(FIX_MAP)
        if {[catch {open $fix_map} channel]} {
            miss "fix map $fix_map can't be read"
            set fix_lines {}
        } else {
            set fix_lines [lsearch -all -inline -not -glob [split [string trimright [read $channel] "\n"] "\n"] #*]
            close $channel
        }
        set columns [split [lindex $fix_lines 0] ,]
        set columns [lmap column {instance master spare} {lsearch -exact $columns $column}]
        if {-1 in $columns} {
            miss "fix map $fix_map has no instance, master and spare columns"
            set fix_lines {}
        }
        foreach line [lrange $fix_lines 1 end] {
            lassign [lmap column $columns {lindex [split $line ,] $column}] fix_name fix_master spare
            if {$fix_master eq "sg13g2_sdfrbpq_1"} {
                dict set fix_names $spare $fix_name
            }
        }
    }

    set listed {}
    foreach line [lrange $lines 2 end] {
        set fields [split $line ,]
        lassign $fields name kind master
        if {[llength $fields] != $field_count || $name eq {}} {
            miss "spare map line not parsed: $line"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            miss "spare $name is not in $placed_def"
        } elseif {[[$inst getMaster] getName] ne $master} {
            miss "spare $name is a [[$inst getMaster] getName], $master in the map"
        } elseif {$kind ne "flop"} {
            continue
        } elseif {[dict exists $listed $inst]} {
            miss "spare flop $name is listed twice"
        } elseif {![dict exists $domain_of $inst]} {
            miss "spare flop $name is a $master, not a scan flop"
        } elseif {![info exists fix_map]} {
            dict set listed $inst 1
            dict set spare_flops $inst 1
            dict unset domain_of $inst
        } else {
            # With a fix map, a spare flop is left out only with its D still tied, and a fix
            # flop only with its D on the fix's logic and its scan pins tied
            dict set listed $inst 1
            set fix_name [expr {[dict exists $fix_names $name] ? [dict get $fix_names $name] : {}}]
            set used_by [lindex $fields 10]
            set data_tie [tie_net [$inst findITerm D]]
            set scan_ties [list [tie_net [$inst findITerm SCD]] [tie_net [$inst findITerm SCE]]]
            if {$field_count == 11 && $used_by ne $fix_name} {
                miss "spare flop $name is marked used by '$used_by' in $spare_map, by '$fix_name' in $fix_map"
            } elseif {$fix_name eq {} && $data_tie eq {}} {
                set data [[$inst findITerm D] getNet]
                set data [expr {$data eq "NULL" ? "open" : "on [$data getName]"}]
                miss "spare flop $name has D $data, but $fix_map does not list it"
            } elseif {$fix_name eq {}} {
                dict set spare_flops $inst 1
                dict unset domain_of $inst
            } elseif {$data_tie ne {}} {
                miss "fix flop $fix_name ($name) has D on the tie net $data_tie"
            } elseif {{} in $scan_ties} {
                miss "fix flop $fix_name ($name) has SCD or SCE off its tie nets"
            } else {
                dict set fix_flops $inst [concat $fix_name $name $scan_ties]
                dict unset domain_of $inst
            }
        }
    }
    set left_out "[dict size $spare_flops] spare flops of $spare_map left out of the chains"
    if {$misses == $map_misses} {
        pass $left_out
    } else {
        puts "     $left_out"
    }

    # Each fix flop is a register of the design in no chain. Its scan pins stay on their tie
    # nets, because a metal-only fix can't join a chain.
    dict for {spare fix_name} $fix_names {
        set inst [$block findInst $spare]
        if {$inst eq "NULL" || ![dict exists $listed $inst]} {
            miss "fix flop $fix_name ($spare) is not a spare flop of $spare_map"
        }
    }
    dict for {inst fields} $fix_flops {
        lassign $fields fix_name name scan_data scan_enable
        pass "fix flop $fix_name ($name) is a register in no chain, with SCD on $scan_data and SCE on\
            $scan_enable, because a metal-only fix can't join a chain"
    }
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
set chained {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set domains {}
    set length 0
    set last {}
    set ended 0
    while {$net ne "NULL"} {
        set next {}
        foreach {load inversions} [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                if {$next ne {}} {
                    miss "chain $index forks after [expr {$last eq {} ? "scan_in\[$index\]" : [$last getName]}]"
                }
                set next [$load getInst]
            }
        }
        if {$next eq {} || $ended} {
            break
        }
        if {[dict exists $chained $next]} {
            miss "flop [$next getName] is in two chains or a loop"
            break
        }
        if {[dict exists $spare_flops $next]} {
            miss "spare flop [$next getName] is in chain $index"
            break
        }
        if {[dict exists $fix_flops $next]} {
            miss "fix flop [$next getName] is in chain $index"
            break
        }
        dict set chained $next $index
        dict set domains [dict get $domain_of $next] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        miss "chain $index does not reach scan_out\[$index\]"
    }
    if {[dict size $domains] != 1} {
        miss "chain $index spans the domains [dict keys $domains]"
    }
    if {$last ne {}} {
        set source [data_source [$last findITerm D]]
        set own [dict get $domain_of $last]
        if {($source ne {} && [dict get $domain_of $source] ne $own)
                || ([string match -nocase *sync* [$last getName]] && ($source eq {} || [dict get $domain_of $source] ne $own))} {
            miss "chain $index ends on the synchronizer first stage [$last getName]"
        }
    }
    lappend lengths $length
    puts "     chain $index: [dict keys $domains], $length flops"
}

# Every scan flop in a chain, with SCE on scan_en, and balanced lengths
set enable_loads [loads_through_buffers [[$block findBTerm $scan_enable_port] getNet]]
set enabled {}
foreach {load inversions} $enable_loads {
    if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SCE" && $inversions % 2 == 0} {
        dict set enabled [$load getInst] 1
    }
}
set flop_count [dict size $domain_of]
set unchained [expr {$flop_count - [dict size $chained]}]
if {$unchained > 0} {
    miss "$unchained of $flop_count scan flops are in no chain"
}

# With a spare map, the flops where a chain breaks are named: those in no
# chain whose SCD no scan flop drives. The older levels' logs stay as they were.
proc scan_driver {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [driver_of $net]] eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]} {
            return [expr {[dict exists $::domain_of $inst] ? $inst : {}}]
        }
        set iterm [lindex [signal_inputs $inst] 0]
    }
    return {}
}
if {[info exists spare_map] && $unchained > 0} {
    foreach inst [dict keys $domain_of] {
        if {![dict exists $chained $inst] && [scan_driver [$inst findITerm SCD]] eq {}} {
            set net [[$inst findITerm SCD] getNet]
            miss "flop [$inst getName] is in no chain, SCD [expr {$net eq "NULL" ? "open" : "on [$net getName]"}]"
        }
    }
}
foreach inst [dict keys $domain_of] {
    if {![dict exists $enabled $inst]} {
        miss "flop [$inst getName] has SCE off scan_en"
        break
    }
}
set per_domain {}
dict for {inst domain} $domain_of {
    dict incr per_domain $domain
}
set chains_of {}
foreach domain [dict keys $per_domain] {
    dict set chains_of $domain 1
}
for {set chain [dict size $per_domain]} {$chain < $chain_count} {incr chain} {
    set longest {}
    set longest_length -1
    dict for {domain count} $per_domain {
        set length [expr {int(ceil(double($count) / [dict get $chains_of $domain]))}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}
set best 0
dict for {domain count} $per_domain {
    set best [expr {max($best, int(ceil(double($count) / [dict get $chains_of $domain])))}]
}
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $best + 1} {
    miss "longest chain $longest flops, $best at best"
} else {
    pass "$chain_count chains, $flop_count flops, longest $longest ($best at best)"
}

# Clock period of the functional constraints
# They are read last, because they set global variables of their own, core
# among them, which the checks above use for other things.
read_sdc $sdc
set period [get_property [get_clocks core_clk] period]
if {abs($period - $target_period) > 0.0005} {
    miss [format "core_clk period %.3f ns in %s, target %.3f ns" $period $sdc $target_period]
} else {
    pass [format "core_clk period %.3f ns in %s" $period $sdc]
}

if {$misses > 0} {
    puts "floorplan check: $misses misses"
    exit 1
}
puts "floorplan check: passed"
