# Endpoint slack and register clock arrival of one layout, mode and corner, as a sorted list

set mode $::env(COST_MODE)
set corner $::env(COST_CORNER)
set_thread_count $::env(THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(COST_LIBS) {
    read_liberty $lib
}
read_db $::env(COST_DB)

# The port budgets follow the mean clock arrival, so the wires come first
read_spef $::env(COST_SPEF)

# Constraints behind the tree
set ::clock_tree_built 1
set sdc [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SDC_SHIFT)}]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
if {[regexp -all -line {not found|does nothing} $messages] > 0} {
    error "constraints in $sdc match nothing"
}

# Worst slack of each endpoint over every path group
# An endpoint can sit in more than one group (a crossing bound beside its
# own clock's check), so the worst of its paths is kept.
proc worst_slacks {delay} {
    set worst {}
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "endpoint $name has slack '$slack'"
        }
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

set lines {}
foreach {check delay} {setup max hold min} {
    set worst [worst_slacks $delay]
    if {[dict size $worst] == 0} {
        error "no $check endpoint found"
    }
    dict for {name slack} $worst {
        lappend lines [format "%s %s %.6f" $check $name $slack]
    }
    puts "COST $check: [dict size $worst] endpoints"
}

# Clock arrival at every register clock pin
# Rising edge, early and late, through the propagated tree on this corner's
# wires. A pin that no clock reaches stops the session.
set registers 0
foreach pin [get_pins [all_registers -clock_pins]] {
    set name [get_full_name $pin]
    foreach {label property} {clock_early arrival_min_rise clock_late arrival_max_rise} {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "register clock pin $name has no $label arrival ('$time')"
        }
        lappend lines [format "%s %s %.6f" $label $name $time]
    }
    incr registers
}
if {$registers == 0} {
    error "no register clock pin found"
}
puts "COST clock: $registers register clock pins"

set file [open $::env(COST_LIST) w]
puts $file "# mode $mode corner $corner layout $::env(COST_DB) wires $::env(COST_SPEF)"
puts $file [join [lsort $lines] \n]
puts $file "# end [llength $lines] items"
close $file
puts "COST written [llength $lines] items to $::env(COST_LIST)"
