# Setup slack of every register endpoint at the slow corner, in the flow's view or in sign-off's

set flow_dir $::env(FLOW_DIR)
set view $::env(GAP_VIEW)
set name [expr {[info exists ::env(GAP_NAME)] ? $::env(GAP_NAME) : $view}]
set_thread_count $::env(THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(GAP_LIBS) {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# The flow extracts its own wires with the kit's rules; sign-off's view reads
# the wires that sign-off extracted for its slow corner. The flow_scaled view
# takes its capacitance times the settings' slow factor, as the layout's own
# timing of routed wires does.
if {$view ne "signoff"} {
    set spef $flow_dir/reports/gap_$name.spef
    extract_parasitics -ext_model_file $::env(FLOW_RCX)
    write_spef $spef
    if {$view eq "flow_scaled"} {
        source $::env(FLOW_SETTINGS)
        set scale [dict get $wire_capacitance_scale slow]
        set file [open $spef]
        set text [read $file]
        close $file
        if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text] != 1} {
            error "$spef has no capacitance unit of 1 PF"
        }
        set file [open $spef w]
        puts -nonewline $file $text
        close $file
    }
    read_spef $spef
} else {
    read_spef $::env(GAP_SPEF)
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(FLOW_SDC)
set messages [utl::teeStringEnd]
if {[regexp -all -line {not found|does nothing} $messages] > 0} {
    error "constraints in $::env(FLOW_SDC) match nothing"
}

set file [open $flow_dir/reports/gap_$name.tsv w]
set count 0
foreach clock {core_clk phy_clk apb_clk} {
    set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
        -endpoint_path_count 1]
    foreach path $paths {
        puts $file [format "%s\t%s\t%.4f" $clock [get_full_name [get_property $path endpoint]] \
            [get_property $path slack]]
        incr count
    }
}
close $file
if {$count == 0} {
    error "no setup endpoint found"
}
puts "GAP $name: $count endpoints written to $flow_dir/reports/gap_$name.tsv"
