# Libraries, settings and stage files shared by the layout stages

source $::env(FLOW_SETTINGS)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}

proc read_stage {name} {
    read_db $::flow_dir/$name.odb
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Constraints and wire values
# A constraint that matches nothing only warns, so the warnings are caught
# and counted, and any one of them stops the stage.
proc read_constraints {} {
    set sdc $::env(FLOW_SDC)
    utl::teeStringBegin
    read_sdc $sdc
    set messages [utl::teeStringEnd]
    set unmatched [regexp -all -line {not found|does nothing} $messages]
    if {$unmatched > 0} {
        error "$unmatched constraints in $sdc match nothing"
    }
    source $::env(FLOW_RC)
}

# Clock port behind a clock pin
# The pin is traced back through buffers, inverters and clock gates. An odd
# count of inverters gives a name of its own (core_clk_inverted), since such
# registers take the other edge.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::clock_ports} {
                return [expr {$inverted ? "[$bterm getName]_inverted" : [$bterm getName]}]
            }
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength [signal_inputs $inst]] == 1} {
            if {[string match *inv* [$master getName]]} {
                set inverted [expr {!$inverted}]
            }
            set iterm [lindex [signal_inputs $inst] 0]
        } else {
            return {}
        }
    }
    return {}
}
