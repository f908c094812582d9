# Unconstrained endpoints, as the timer's check lists them

# The check prints nothing when every endpoint is constrained, otherwise a
# count line and one indented name per line. Any other line, or a count that
# the names don't match, is an error, so that a changed message never reads
# as zero endpoints.
proc unconstrained_endpoints {messages} {
    set names {}
    set counted {}
    foreach line [split $messages \n] {
        if {[string trim $line] eq {}} {
            continue
        }
        if {$counted eq {} && [regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
            set counted $count
            continue
        }
        if {$counted ne {} && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend names $name
            continue
        }
        error "unconstrained endpoint check: unreadable line '$line'"
    }
    if {$counted eq {}} {
        set counted 0
    }
    if {$counted != [llength $names]} {
        error "unconstrained endpoint check: $counted counted, [llength $names] listed"
    }
    return $names
}
