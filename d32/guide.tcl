# Placement guides of the 32-die derivative: the scheduler at the middle of
# the die contexts, the register file at the east end, and a keep-out beside
# the program staging pair

source flow/load.tcl
read_stage 3_scan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set channel [expr {round($guide_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

proc microns {value} {
    return [format %.1f [expr {double($value) / $::dbu}]]
}

# Cells of each unit
# Registers keep their unit in their names (u_sched.*), while synthesis
# numbers the logic between them. A unit held in a region takes its
# registers and their whole fan-in back to other registers, macros and
# ports, so that no gate of its own logic is left outside the box, and the
# cells that the box cannot hold are only those that fan out of it.
set twins [dict values $scan_twins]
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master getName] in $::twins || [$master findMTerm GCLK] ne "NULL"}]
}

proc fanin_cone {registers} {
    set cone {}
    foreach inst $registers {
        dict set cone $inst 1
    }
    set pending $registers
    while {[llength $pending] > 0} {
        set pending [lassign $pending inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set driver [driver_of $net]
            if {$driver eq {}} {
                continue
            }
            set source [$driver getInst]
            if {[dict exists $cone $source] || [is_register $source]} {
                continue
            }
            dict set cone $source 1
            lappend pending $source
        }
    }
    return [dict keys $cone]
}

set registers {}
foreach unit [concat $guide_array [dict values $guide_units]] {
    dict set registers $unit {}
}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit] && [dict exists $registers $unit]
            && [is_register $inst]} {
        dict lappend registers $unit $inst
    }
}
set members {}
set cell_area {}
set taken {}
dict for {region unit} $guide_units {
    set cells {}
    set area 0.0
    foreach inst [fanin_cone [dict get $registers $unit]] {
        if {[dict exists $taken $inst]} {
            continue
        }
        dict set taken $inst 1
        lappend cells $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    dict set members $unit $cells
    dict set cell_area $unit $area
}
dict for {unit insts} $registers {
    if {[llength $insts] == 0} {
        error "no register of $unit found"
    }
}

# Middle of the context array
# The contexts are not held in a region, since the buffers that placement
# and the repairs add join no region and would have to leave it. A first
# global placement, as the stitch stage runs it, shows where they go, and the
# median of their registers is the middle. Every cell is unplaced again after.
global_placement -density $place_density
set xs {}
set ys {}
foreach inst [dict get $registers $guide_array] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set quarter [expr {[llength $xs] / 4}]
puts "GUIDE context array [llength $xs] registers,\
    middle ([microns $middle_x], [microns $middle_y]), half of them in x [microns [lindex $xs $quarter]] to\
    [microns [lindex $xs end-$quarter]], y [microns [lindex $ys $quarter]] to [microns [lindex $ys end-$quarter]]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# Scheduler
# Boxes are square, at guide_density, and the scheduler's sits at the
# middle of the array.
proc side {unit} {
    return [expr {round(sqrt([dict get $::cell_area $unit] / $::guide_density))}]
}
set scheduler_side [side [dict get $guide_units scheduler]]
set scheduler_box [list [expr {$middle_x - $scheduler_side / 2}] [expr {$middle_y - $scheduler_side / 2}] \
    [expr {$middle_x + $scheduler_side / 2}] [expr {$middle_y + $scheduler_side / 2}]]
set boxes [dict create scheduler $scheduler_box]

# Register file
# The APB registers and their read multiplexer take the east end, a channel
# inside the east core edge and centred on it, as far as they can from the
# array, whose east edge their read multiplexer had crowded.
set registers_side [side [dict get $guide_units registers]]
set registers_x1 [expr {[$core xMax] - $channel}]
set registers_y [expr {([$core yMin] + [$core yMax]) / 2}]
dict set boxes registers [list [expr {$registers_x1 - $registers_side}] [expr {$registers_y - $registers_side / 2}] \
    $registers_x1 [expr {$registers_y + $registers_side / 2}]]

# Neither box may come within a channel of a macro's halo
set keep [expr {$halo + $channel}]
dict for {region box} $boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set macro [$inst getBBox]
        if {[[$inst getMaster] isBlock] && $x0 < [$macro xMax] + $keep && [$macro xMin] - $keep < $x1
                && $y0 < [$macro yMax] + $keep && [$macro yMin] - $keep < $y1} {
            error "the $region box comes too close to [$inst getName]"
        }
    }
}

# Regions
# Legal placement keeps a region's members inside it and every other cell
# out, so the buffers of nets that leave a box stand in the channel around it.
dict for {region box} $boxes {
    set unit [dict get $guide_units $region]
    set dbregion [odb::dbRegion_create $block $region]
    $dbregion setRegionType INCLUSIVE
    odb::dbBox_create $dbregion {*}$box
    set group [odb::dbGroup_create $dbregion $region]
    foreach inst [dict get $members $unit] {
        $group addInst $inst
    }
    lassign $box x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "GUIDE %-9s %5d cells of %s, %6.0f um2, in (%s, %s) (%s, %s), %.0f%% full" $region \
        [llength [dict get $members $unit]] $unit [expr {[dict get $cell_area $unit] / $dbu / $dbu}] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1] [expr {100 * [dict get $cell_area $unit] / $area}]]
}

# Keep-out beside the program staging pair
# The north edge's ports come down past the pair's east end, where the
# macro takes part of each gcell's Metal2 tracks. A strip a channel wide
# east of its halo stays free of cells, so their pins go elsewhere.
set pair_east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_pg_stage.* [$inst getName]]
            && ($pair_east eq {} || [[$inst getBBox] xMax] > [[$pair_east getBBox] xMax])} {
        set pair_east $inst
    }
}
set macro [$pair_east getBBox]
set keepout [list [expr {[$macro xMax] + $halo}] [expr {[$macro yMin] - $halo}] \
    [expr {[$macro xMax] + $halo + $channel}] [$core yMax]]
odb::dbBlockage_create $block {*}$keepout
puts "GUIDE keep-out east of [$pair_east getName], ([microns [lindex $keepout 0]], [microns [lindex $keepout 1]])\
    ([microns [lindex $keepout 2]], [microns [lindex $keepout 3]])"

# The scan stage's database takes the guides, so the grid stage reads them.
write_stage 3_scan
