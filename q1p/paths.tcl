# Worst paths of release 1.7, as for release 1.0, with the queue's port and
# the staging macros

source flow/paths.tcl

# Queue and staging paths
# Setup into the queue macro's one port (the intake write and the read
# address), out of its read data, from the last writes into the contexts'
# head, and through the staging macros' write and read ports.
if {$mode eq "func"} {
    set groups {
        "queue intake"    {-to {u_desc_queue.u_ram.u_macro/A_DIN* u_desc_queue.u_ram.u_macro/A_WEN}}
        "queue address"   {-to {u_desc_queue.u_ram.u_macro/A_ADDR* u_desc_queue.u_ram.u_macro/A_MEN u_desc_queue.u_ram.u_macro/A_REN}}
        "queue read"      {-through {u_desc_queue.u_ram.u_macro/A_DOUT*}}
        "recent writes"   {-from {u_desc_queue.recent_* u_desc_queue.forward*}}
        "program staging" {-through {u_pg_stage.u_macro_hi.u_macro/B_DOUT* u_pg_stage.u_macro_lo.u_macro/B_DOUT*}}
        "read staging"    {-through {u_rd_stage.u_macro_hi.u_macro/B_DOUT* u_rd_stage.u_macro_lo.u_macro/B_DOUT*}}
        "staging writes"  {-to {u_pg_stage.u_macro_hi.u_macro/A_DIN* u_pg_stage.u_macro_lo.u_macro/A_DIN* u_rd_stage.u_macro_hi.u_macro/A_DIN* u_rd_stage.u_macro_lo.u_macro/A_DIN*}}
    }
    set extra [list "" [format "%-16s %-5s %-50s %-50s %8s %5s" group check startpoint endpoint slack depth]]
    foreach delay $delays {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach {label options} $groups {
            set resolved {}
            foreach {option patterns} $options {
                set objects [expr {$option eq "-from" ? [get_cells -quiet $patterns] : [get_pins -quiet $patterns]}]
                if {[llength $objects] == 0} {
                    error "nothing matches $patterns for $label"
                }
                lappend resolved $option $objects
            }
            set paths [find_timing_paths -path_delay $delay {*}$resolved -group_path_count 1]
            if {[llength $paths] == 0} {
                error "no $check path for $label"
            }
            set path [lindex $paths 0]
            lappend extra [format "%-16s %-5s %-50s %-50s %8.3f %5d" $label $check \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
                [get_property $path slack] [logic_depth $path]]
        }
    }
    set file [open $flow_dir/reports/paths_${mode}_${corner}.rpt a]
    puts $file [join $extra \n]
    close $file
    puts [join $extra \n]
}
