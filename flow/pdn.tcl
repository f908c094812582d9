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

# Strap pitch, one VDD and one VSS strap in each. Set from the static IR-drop
# analysis against the 3% limit on each rail.
set strap_pitch 75.6
add_pdn_stripe -grid core_grid -layer $top_supply_layer -width 2.2 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}]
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

write_stage 4_pdn
