# Timing model of one corner on its hand-off SPEF

set out_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_VIEW)
set_thread_count $::env(THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_FLOW_DIR)/final.odb

# Wires, constraints, and the wires again
# As in the other releases' models, the port budgets count from the clock
# arrival on these wires, and a load that the constraints set is timed
# wrongly until the SPEF is read once more.
set spef $out_dir/nce_top_$corner.spef
read_spef $spef

set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found|does nothing} $messages]
if {$unmatched > 0} {
    error "$unmatched constraints in $sdc match nothing"
}
read_spef $spef

# Worst paths, for the log
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
write_timing_model -library_name nce_top_$corner -cell_name nce_top $out_dir/nce_top_$corner.lib
