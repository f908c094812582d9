# Stand-alone constraints of nce_top, from a session set up as the flow's own

source flow/load.tcl
source flow/scenes.tcl
read_stage final
set ::clock_tree_built 1
read_func_scenes
read_shift_scenes

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/work

# Port timing of one mode at the slow corner: the arrival at each input and
# the required time at each output, as "port clock kind rise fall" lines
# with early:late pairs. A port under case analysis or without a delay has
# no line.
proc port_timing {scene} {
    set lines {}
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_ports $port]]
        foreach {match clock rise fall} [regexp -all -inline -line {^\((\S+ [v^])\) r (\S+) f (\S+)$} $text] {
            lappend lines [list $port $clock arrival $rise $fall]
        }
    }
    foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
        with_output_to_variable text [list report_required -scene $scene -digits 6 [get_ports $port]]
        foreach {match clock rise fall} [regexp -all -inline -line {^\((\S+ [v^])\) r (\S+) f (\S+)$} $text] {
            lappend lines [list $port $clock required $rise $fall]
        }
    }
    return $lines
}

# The check reads the hand-off SPEF, so the port timing here is taken on the
# same wires.
read_spef $out_dir/nce_top_slow_1p08V_125C.spef

foreach mode $::env(HANDOFF_MODES) {
    set_mode $mode
    write_sdc -no_timestamp $out_dir/work/nce_${mode}_written.sdc

    # The driving cell is written with the slow library's name, which a
    # session of another corner does not have. Without it the cell is found
    # in whichever library is read.
    set input [open $out_dir/work/nce_${mode}_written.sdc]
    set text [read $input]
    close $input
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set output [open $out_dir/nce_$mode.sdc w]
    puts -nonewline $output $text
    close $output

    set lines [port_timing ${mode}_slow]
    if {[llength $lines] == 0} {
        error "no port of the $mode mode has a delay"
    }
    set output [open $out_dir/work/ports_${mode}_flow.txt w]
    puts $output [join $lines \n]
    close $output
    puts "$mode: [llength $lines] port timing lines"
}
