# Spare clusters of release 1.7: release 1.6's spare stage, with the reset
# buffers that its plan asks for

if {![info exists ::spare_reset_buffers]} {
    set ::spare_reset_buffers {}
}

# Each reset buffer goes in as the plan is read, so that the spare flops'
# joins find its output net. It is locked in its cluster and held, so that
# no repair takes it out or sizes it.
proc spare_reset_buffer {name master_name x y orient source output} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL" || [$::block findNet $output] ne "NULL"} {
        error "spares: reset buffer $name or its net $output exists already"
    }
    set net [$::block findNet $source]
    if {$net eq "NULL"} {
        error "spares: no net $source for $name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect [odb::dbNet_create $::block $output]
    lappend ::spare_reset_buffers $name
}

source lp/spares_insert.tcl

# Reset nets
# Repair splits a reset net that it finds too long, and may leave a spare
# flop behind the new buffer with its nearest load gone, so every reset net
# that took a spare flop is held, as are the reset buffers.
if {[llength $::spare_reset_buffers] > 0} {
    set_dont_touch [get_cells $::spare_reset_buffers]
}
set reset_nets {}
foreach join $::spare_joins {
    if {[lindex $join 1] eq "RESET_B"} {
        lappend reset_nets [lindex $join 2]
    }
}
set_dont_touch [get_nets [lsort -unique $reset_nets]]
set report [open $::spares_dir/insert.rpt a]
set line "Reset buffers added: [llength $::spare_reset_buffers], reset nets held: [llength [lsort -unique $reset_nets]]"
puts $report $line
close $report
puts $line
