# Worst paths of the 130 MHz grade, as for release 1.0, and the SRAM read paths

source flow/paths.tcl

# SRAM read paths
# Each macro's worst setup path from its read data (B_DOUT) at this corner,
# with the clock arrival at the macro's read clock pin and at the register
# that captures the data. The read staging pair is the one the grade's clock
# plan moves.
if {$mode eq "func"} {
    lappend lines "" [format "%-32s %-5s %-44s %9s %9s %8s" macro check capture macro_clk capture_clk slack]
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    foreach delay $delays {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach name [lsort $macros] {
            set paths [find_timing_paths -path_delay $delay -through [get_pins $name/B_DOUT*] -group_path_count 1]
            if {[llength $paths] == 0} {
                error "no $check path from $name/B_DOUT"
            }
            set path [lindex $paths 0]
            set capture [get_cells -of_objects [get_property $path endpoint]]
            set capture_clock [get_property [get_pins [get_full_name $capture]/CLK] arrival_max_rise]
            set macro_clock [get_property [get_pins $name/B_CLK] arrival_max_rise]
            lappend lines [format "%-32s %-5s %-44s %9.3f %9.3f %8.3f" $name $check \
                [get_full_name [get_property $path endpoint]] $macro_clock $capture_clock [get_property $path slack]]
        }
    }
    set file [open $flow_dir/reports/paths_${mode}_${corner}.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join [lrange $lines end-[expr {[llength $macros] * [llength $delays]}] end] \n]
}
