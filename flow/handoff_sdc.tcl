# Stand-alone constraints of nce_top, from a session set up as the flow's own

source flow/load.tcl
source flow/scenes.tcl
read_stage final
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/work

source flow/text.tcl
source flow/port_timing.tcl

# The check reads the hand-off SPEF, so the port timing here is taken on the
# same wires.
read_spef $out_dir/nce_top_slow_1p08V_125C.spef

foreach mode $::env(HANDOFF_MODES) {
    set_mode $mode
    write_sdc -no_timestamp $out_dir/work/nce_${mode}_written.sdc

    # The driving cell is written with the slow library's name, which a
    # session of another corner does not have. Without it the cell is found
    # in whichever library is read.
    set text [read_text $out_dir/work/nce_${mode}_written.sdc]
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    write_text $out_dir/nce_$mode.sdc $text

    set lines [port_timing ${mode}_slow]
    if {[llength $lines] == 0} {
        error "no port of the $mode mode has a delay"
    }
    write_text $out_dir/work/ports_${mode}_flow.txt "[join $lines \n]\n"
    puts "$mode: [llength $lines] port timing lines"
}
