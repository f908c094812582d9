# Read check of a stand-alone SDC on the hand-off views alone

set out_dir $::env(HANDOFF_DIR)
set sdc $::env(CHECK_SDC)
set_thread_count $::env(THREADS)
set faults {}

source flow/text.tcl
source flow/port_timing.tcl

# The file itself must stand alone
set sdc_text [read_text $sdc]
foreach {line} [regexp -all -inline -line {^\s*source\s.*$} $sdc_text] {
    lappend faults "sources another file: [string trim $line]"
}

# Views: the hand-off netlist and slow SPEF, and the kit's slow Liberty. No
# LEF is read, which leaves the design fit for timing only.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $out_dir/nce_top.v
link_design nce_top

# Every message while the SDC is read is a fault, a constraint that matches
# nothing among them.
utl::teeStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR|not found|does nothing} $line]} {
        lappend faults "read: [string trim $line]"
    }
}
if {$failed} {
    lappend faults "read stopped: $error"
}
read_spef $out_dir/nce_top_slow_1p08V_125C.spef

# Port timing against the flow's session, line by line
set expected {}
foreach line [split [string trim [read_text $::env(CHECK_PORTS)]] \n] {
    lassign $line port clock kind rise fall
    dict set expected [list $port $clock $kind] [list $rise $fall]
}

proc pair_gap {first second} {
    set gap 0.0
    foreach a [split $first :] b [split $second :] {
        if {$a eq $b} {
            continue
        }
        if {![string is double -strict $a] || ![string is double -strict $b]} {
            return inf
        }
        set gap [expr {max($gap, abs($a - $b))}]
    }
    return $gap
}

set found {}
foreach line [port_timing] {
    lassign $line port clock kind rise fall
    dict set found [list $port $clock $kind] [list $rise $fall]
}

# Both sessions time the same netlist on the same SPEF and Liberty, so the
# figures agree to the printed digits.
set tolerance 1e-5
set mismatches {}
set compared 0
dict for {key times} $expected {
    if {![dict exists $found $key]} {
        lappend mismatches "$key: no such delay here"
        continue
    }
    lassign $times rise fall
    lassign [dict get $found $key] found_rise found_fall
    if {[pair_gap $rise $found_rise] > $tolerance || [pair_gap $fall $found_fall] > $tolerance} {
        lappend mismatches "$key: $rise $fall in the flow, $found_rise $found_fall here"
    }
    incr compared
}
dict for {key times} $found {
    if {![dict exists $expected $key]} {
        lappend mismatches "$key: a delay that the flow does not have"
    }
}
if {$compared == 0} {
    lappend faults "no port timing could be compared"
}
foreach mismatch $mismatches {
    lappend faults "port: $mismatch"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Read check of $sdc"
puts $report "Views: $out_dir/nce_top.v, $out_dir/nce_top_slow_1p08V_125C.spef, and the kit's slow Liberty"
puts $report "Port timing lines compared with the flow's session: $compared of [dict size $expected]"
puts $report "Faults: [llength $faults]"
foreach fault [lrange $faults 0 29] {
    puts $report "  $fault"
}
if {[llength $faults] > 30} {
    puts $report "  and [expr {[llength $faults] - 30}] more"
}
close $report

puts [read_text $::env(CHECK_REPORT)]
if {[llength $faults] > 0} {
    error "$sdc: [llength $faults] faults"
}
