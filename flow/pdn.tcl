# Power grid of nce_top

source flow/load.tcl
read_stage 3_scan

# Supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 straps, which are the block's supply pins.
# Nothing goes above TopMetal1, which belongs to the chip's grid.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Straps, from the strap file where one is given
if {$strap_file ne {}} {
    source $strap_file
    set strap_centres [lsort -real [lmap strap [concat $start_straps(VDD) $start_straps(VSS)] {lindex $strap 0}]]
    set strap_width [lindex $start_straps(VDD) 0 1]
    set strap_pitch [expr {[lindex $start_straps(VDD) 1 0] - [lindex $start_straps(VDD) 0 0]}]
    set core_x0 [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDefUnits]}]
    set strap_offset [expr {[lindex $strap_centres 0] - $core_x0}]
    puts [format "GRID straps %.3f um wide, pitch %.3f um, offset %.3f um" $strap_width $strap_pitch $strap_offset]
} else {
    set strap_offset [expr {$strap_pitch / 4}]
}
add_pdn_stripe -grid core_grid -layer $top_supply_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $top_supply_layer]

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4, some
# only 47 um long, so Metal5 straps cross each macro at 40 um a net. The
# grid's halo is 1 um, because at the macros' own 10 um the first rail
# above a queue macro got no via up to the straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $top_supply_layer]

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Every supply pin on its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    error "$unconnected supply pins are not connected"
}

# The straps against the strap file's
if {$strap_file ne {}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach net {VDD VSS} {
        set built {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $top_supply_layer} {
                    continue
                }
                lappend built [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {double([$box xMax] - [$box xMin]) / $dbu}]]
            }
        }
        set built [lsort -unique $built]
        set wanted [lsort -unique [lmap strap $start_straps($net) {format "%.3f %.3f" {*}$strap}]]
        if {$built ne $wanted} {
            error "$net straps differ from release 1.1's: [llength $built] built, [llength $wanted] wanted"
        }
        puts "GRID $net [llength $built] straps as in release 1.1"
    }
}

write_stage 4_pdn
