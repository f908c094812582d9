# Spare flops of release 1.6 once the trees are built, held ahead of any repair

# Path from a clock pin up to its port: the buffers and inverters passed,
# the clock gates passed, and the port reached
proc spare_clock_path {iterm} {
    set buffers 0
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list $buffers $gates {}]
        }
        foreach bterm [$net getBTerms] {
            return [list $buffers $gates [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return [list $buffers $gates {}]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            lappend gates [$inst getName]
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            incr buffers
            set iterm [lindex [signal_inputs $inst] 0]
        } else {
            return [list $buffers $gates {}]
        }
    }
    return [list $buffers $gates {}]
}

set misses {}
set depths {}
foreach spare $::spare_cells {
    lassign $spare name master x y
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        lappend misses "$name is gone"
        continue
    }
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
        lappend misses "$name is now a [[$inst getMaster] getName] at [$inst getLocation]"
    }
    if {![dict exists $::spare_clocks $name]} {
        if {![$inst isDoNotTouch]} {
            lappend misses "$name is not held"
        }
        continue
    }

    # Sink of the tree
    # A spare flop must reach a clock port through the port's buffer and at
    # least one tree buffer. A free-running one must reach the core clock's
    # port through no gate, and a gated one must sit behind its planned gate.
    lassign [dict get $::spare_clocks $name] kind source
    lassign [spare_clock_path [$inst findITerm CLK]] buffers gates port
    if {$port eq {} || $buffers < 2} {
        lappend misses "$name reaches port '$port' through $buffers buffers, no tree"
    } elseif {$kind eq "free" && ($port ne $source || $gates ne {})} {
        lappend misses "$name reaches port $port through gates {$gates}, not the free-running $source tree"
    } elseif {$kind eq "gated" && [lindex $gates 0] ne $source} {
        lappend misses "$name sits behind gates {$gates}, not behind $source"
    }
    dict lappend depths $kind $buffers
    $inst setDoNotTouch 1
}

set report [open $::spares_dir/trees.rpt w]
puts $report "Spare flops held: [dict size $::spare_clocks]"
dict for {kind levels} $depths {
    set levels [lsort -integer $levels]
    puts $report "Spare flops $kind: [llength $levels], buffers above the flop [lindex $levels 0] to [lindex $levels end]"
}
puts $report "Faults: [llength $misses]"
foreach miss $misses {
    puts $report "  $miss"
}
close $report
set report [open $::spares_dir/trees.rpt]
puts [read $report]
close $report
if {[llength $misses] > 0} {
    error "spares: [llength $misses] spares are not as planned once the trees are built, see $::spares_dir/trees.rpt"
}
