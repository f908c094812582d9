# Port timing of the hand-off constraints

# The arrival at each input and the required time at each output, as
# "port clock kind rise fall" lines with early:late pairs, in the scene given
# or in the session's only one. A port under case analysis or without a
# delay has no line.
proc port_timing {{scene {}}} {
    set options [expr {$scene eq {} ? {} : [list -scene $scene]}]
    set lines {}
    foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
        with_output_to_variable text [list report_arrival {*}$options -digits 6 [get_ports $port]]
        foreach {match clock rise fall} [regexp -all -inline -line {^\((\S+ [v^])\) r (\S+) f (\S+)$} $text] {
            lappend lines [list $port $clock arrival $rise $fall]
        }
    }
    foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
        with_output_to_variable text [list report_required {*}$options -digits 6 [get_ports $port]]
        foreach {match clock rise fall} [regexp -all -inline -line {^\((\S+ [v^])\) r (\S+) f (\S+)$} $text] {
            lappend lines [list $port $clock required $rise $fall]
        }
    }
    return $lines
}
