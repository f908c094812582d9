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

# Pins of a net, with the place and turn of each pin's cell
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $pins]
}

proc signal_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set pins [$net getName] [net_pins $net]
        }
    }
    return $pins
}

# Wires of every net whose pins changed or moved since BEFORE are taken out,
# since they would run to pins that are no longer the net's own
proc unwire_changed {before} {
    set block [ord::get_db_block]
    dict for {name pins} [signal_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

proc unwired_count {} {
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unwired
        }
    }
    return $unwired
}
