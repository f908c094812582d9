# Hold slack of each register of release 1.1 at the fast corner, in both modes, on its
# extracted wires, for the spare plan

source flow/load.tcl
source flow/scenes.tcl
set spares_dir $::env(SPARES_DIR)
read_db $::env(SPARES_START)
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes
extract_parasitics -ext_model_file $::env(FLOW_RCX) -for_timing

# Worst hold slack over the data pins of each register
set worst {}
foreach scene {func_fast shift_fast} {
    set paths [find_timing_paths -scenes $scene -path_delay min -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} {
            error "spares: [get_full_name $pin] has hold slack '$slack'"
        }
        set cells [get_cells -quiet -of_objects $pin]
        if {[llength $cells] == 0} {
            continue
        }
        set inst [get_full_name $cells]
        if {$inst eq {}} {
            continue
        }
        if {![dict exists $worst $inst] || $slack < [dict get $worst $inst]} {
            dict set worst $inst $slack
        }
    }
}
if {[dict size $worst] < 1000} {
    error "spares: only [dict size $worst] registers have a hold slack"
}

set file [open $spares_dir/hold_margin.txt w]
puts $file "# Worst hold slack (ns) of each register of release 1.1, fast corner, func and shift modes"
foreach inst [lsort [dict keys $worst]] {
    puts $file [format "%s %.4f" $inst [dict get $worst $inst]]
}
close $file
puts "spares: hold slack of [dict size $worst] registers, worst [format %.4f [tcl::mathfunc::min {*}[dict values $worst]]] ns"
