# Spare clusters of release 1.6, placed inside the tree stage once the port
# buffers are in and held, before the trees are built

set ::spares_dir $::flow_dir/spares
set ::spares_scripts [file dirname [file normalize [info script]]]
file mkdir $::spares_dir
if {![info exists ::spares_plan_options]} {
    set ::spares_plan_options {}
}

# Plan
write_def $::spares_dir/before_trees.def
exec python3 $::spares_scripts/spares_plan.py $::spares_dir/before_trees.def $::spares_dir/plan.tcl \
    $::spares_dir/plan.rpt --lefs {*}$::env(FLOW_LEFS) {*}$::spares_plan_options >@ stdout 2>@ stderr

set ::spare_cells {}
set ::spare_ties {}
set ::spare_joins {}
set ::spare_clocks {}
proc spare_cell {name master x y orient} {
    lappend ::spare_cells [list $name $master $x $y $orient]
}
proc spare_tie {tie net cell pin} {
    lappend ::spare_ties [list $tie $net $cell $pin]
}
proc spare_join {cell pin net} {
    lappend ::spare_joins [list $cell $pin $net]
}
proc spare_clock {cell kind source} {
    dict set ::spare_clocks $cell [list $kind $source]
}
source $::spares_dir/plan.tcl

# Cells
# The spares are locked where the plan puts them. Where a spare sits on a
# movable cell, the legalizer below moves that cell aside.
set db [ord::get_db]
foreach spare $::spare_cells {
    lassign $spare name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "spares: cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Ties, clocks and resets
proc spare_pin {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spares: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
        error "spares: $inst_name/$pin is missing or taken"
    }
    return $iterm
}

set tie_nets {}
foreach tie $::spare_ties {
    lassign $tie tie_name net_name cell pin
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        [spare_pin $tie_name L_LO] connect $net
        lappend tie_nets $net_name
    }
    [spare_pin $cell $pin] connect $net
}

set joined {}
foreach join $::spare_joins {
    lassign $join cell pin net_name
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "spares: no net $net_name"
    }
    [spare_pin $cell $pin] connect $net
    dict incr joined $net_name
}
global_connect

# Hold
# Spare gates and ties are held from here on. The flops stay free until the
# trees are built, because the tree builder can't rewire a held flop.
set held {}
foreach spare $::spare_cells {
    if {![dict exists $::spare_clocks [lindex $spare 0]]} {
        lappend held [lindex $spare 0]
    }
}
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $tie_nets]

# Legal placement
detailed_placement
check_placement

# Report
set free_running [llength [lsearch -all -index 0 [dict values $::spare_clocks] free]]
set free_ports {}
dict for {cell clock} $::spare_clocks {
    if {[lindex $clock 0] eq "free"} {
        dict incr free_ports [lindex $clock 1]
    }
}
set report [open $::spares_dir/insert.rpt w]
puts $report "Spare cells added: [llength $::spare_cells], held: [llength $held]"
puts $report "Tie nets: [llength $tie_nets]"
puts $report "Spare flops: [dict size $::spare_clocks], on a clock port's net $free_running\
    ([join [lmap {port count} $free_ports {string cat "$port " $count}] {, }]),\
    on clock gate outputs [expr {[dict size $::spare_clocks] - $free_running}]"
puts $report "Clock and reset nets that took a spare flop: [dict size $joined]"
close $report
set report [open $::spares_dir/insert.rpt]
puts [read $report]
close $report
