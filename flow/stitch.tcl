# Scan chains of nce_top, stitched by location after a first placement

source flow/load.tcl
read_stage 4_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# First placement, for locations only
global_placement -density $place_density

# Clock of each flop
set twins [dict values $scan_twins]
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $twins} {
        continue
    }
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain eq {}} {
        error "flop [$inst getName] has no clock from a clock port"
    }
    lappend flops $inst
    dict set domain_of $inst $domain
}

# Synchronizer first stages
# A flop whose D comes, through buffers only, from a flop of another domain
# is the first stage of a synchronizer, and so is a flop named *sync* whose D
# does not come from a flop of its own domain. No chain may end on one,
# because the scan output would then read a metastable register.
proc data_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[dict exists $::domain_of $inst]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1 || [string match *inv* [[$inst getMaster] getName]]} {
            return {}
        }
        set iterm [lindex $inputs 0]
    }
    return {}
}

set first_stages {}
foreach inst $flops {
    set source [data_source [$inst findITerm D]]
    if {$source ne {} && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
        dict set first_stages $inst 1
    } elseif {[string match -nocase *sync* [$inst getName]]
            && ($source eq {} || [dict get $domain_of $source] ne [dict get $domain_of $inst])} {
        dict set first_stages $inst 1
    }
}
set named_sync 0
dict for {inst value} $first_stages {
    if {[string match -nocase *sync* [$inst getName]]} {
        incr named_sync
    }
}
puts "SCAN [dict size $first_stages] synchronizer first stages, $named_sync of them named *sync*"

# Chains for each domain
# Each domain starts with one chain, and every further chain goes to the
# domain whose longest chain is then longest, which balances the lengths.
set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}
set members {}
foreach inst $flops {
    dict lappend members [dict get $domain_of $inst] $inst
}
set domains [lsort [dict keys $members]]
if {[llength $domains] > $chain_count} {
    error "[llength $domains] clock domains for $chain_count chains"
}
set chains_of {}
foreach domain $domains {
    dict set chains_of $domain 1
}
for {set chain [llength $domains]} {$chain < $chain_count} {incr chain} {
    set longest {}
    set longest_length -1
    foreach domain $domains {
        set length [expr {ceil(double([llength [dict get $members $domain]]) / [dict get $chains_of $domain])}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# Order by location
# A domain's flops are cut into slices along the strip, one a chain, and
# each slice is walked in bands, east to west and back.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains {}
foreach domain $domains {
    set keyed [lmap inst [dict get $members $domain] {list {*}[location $inst] $inst}]
    set keyed [lsort -integer -index 0 $keyed]
    set count [dict get $chains_of $domain]
    set total [llength $keyed]
    for {set slice 0} {$slice < $count} {incr slice} {
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        set part [lrange $keyed $first $last]
        set xmin [lindex $part 0 0]
        set xmax [lindex $part end 0]
        set ys [lsort -integer [lmap item $part {lindex $item 1}]]
        set ymin [lindex $ys 0]
        set ymax [lindex $ys end]
        set width [expr {max($xmax - $xmin, $dbu)}]
        set height [expr {max($ymax - $ymin, $dbu)}]
        set bands [expr {max(1, int(round(sqrt(double([llength $part]) * $height / $width))))}]
        set band_height [expr {double($height) / $bands + 1}]
        set walk {}
        foreach item $part {
            set band [expr {int(($ymax - [lindex $item 1]) / $band_height)}]
            set x [lindex $item 0]
            lappend walk [list $band [expr {$band % 2 ? $x : -$x}] [lindex $item 2]]
        }
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        set order [lmap item $walk {lindex $item 2}]

        # The last flop drives scan_out, so it must be no synchronizer stage
        # at all: every stage but the last may feed only the next one.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set candidate [lindex $order $index]
            if {![dict exists $first_stages $candidate]
                    && ![string match -nocase *sync* [$candidate getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "a chain of $domain holds synchronizer stages only"
        }
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        lappend chains [list $domain $order]
    }
}

# Stitch
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster sg13g2_buf_1]
set chain_file [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain order
    set scan_in "scan_in\[$index\]"
    set scan_out "scan_out\[$index\]"

    set previous [port_net $scan_in]
    foreach inst $order {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [output_net $inst]
    }

    # The scan output is tied low in the netlist, and its tie driver goes.
    set out_net [port_net $scan_out]
    set driver [driver_of $out_net]
    if {$driver ne {}} {
        set old [$driver getInst]
        $driver disconnect
        set loaded 0
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loaded 1
            }
        }
        if {!$loaded} {
            odb::dbInst_destroy $old
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set location [location [lindex $order end]]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED

    puts "SCAN chain $index $domain [llength $order] flops, $scan_in to $scan_out"
    puts $chain_file "chain $index $domain [llength $order] $scan_in $scan_out"
    foreach inst $order {
        puts $chain_file "  [$inst getName]"
    }
    incr index
}
close $chain_file

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set nets {}
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            lappend nets $net
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

global_connect
write_stage 5_stitch
