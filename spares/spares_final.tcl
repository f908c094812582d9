# Release 1.4, stage 3: fill, supplies and the final database

source flow/load.tcl
set spares_dir $::env(SPARES_DIR)
read_db $spares_dir/spares_2_route.odb
set block [ord::get_db_block]

# Fill
# Only the sites beside the spares that their cells left free are empty.
filler_placement $fill_cells
global_connect
check_placement

write_db $spares_dir/final.odb
write_def $spares_dir/final.def
write_verilog $spares_dir/final.v

# Report
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
        if {![$inst isDoNotTouch]} {
            error "spares: [$inst getName] is not dont_touch"
        }
    }
}

set antennas [check_antennas]
set report [open $spares_dir/reports/final.rpt w]
puts $report "Spare cells: $spares, all dont_touch"
puts $report "Nets that break an antenna rule: $antennas"
close $report
set file [open $spares_dir/reports/final.rpt]
puts [read $file]
close $file
if {$antennas != 0} {
    error "spares: $antennas nets break an antenna rule"
}
