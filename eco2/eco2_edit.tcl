# Release 1.5, stage 1: the fix's pin changes on release 1.4's final database

source flow/load.tcl
set eco2_dir $::env(ECO2_DIR)
read_db $::env(ECO2_START)
set block [ord::get_db_block]
file mkdir $eco2_dir/reports

# Lock every cell
# Release 1.1's cells came out of release 1.4 as PLACED. Locked, no later
# step can move them, fill included.
set locked 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        incr locked
    }
}

# Pin changes
source $::env(ECO2_EDITS)
foreach net_name $eco2_new_nets {
    if {[$block findNet $net_name] ne "NULL"} {
        error "eco2: net $net_name exists already"
    }
    odb::dbNet_create $block $net_name
}
# Spares are dont_touch, and stay so once they are wired.
set moved 0
foreach {inst_name pin_name old_name new_name} $eco2_pin_changes {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $inst_name"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$now ne $old_name} {
        error "eco2: $inst_name/$pin_name is on '$now', the plan expects '$old_name'"
    }
    if {$net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [$block findNet $new_name]
    $inst setDoNotTouch $touch
    incr moved
}

# Old wires off every net whose pins changed
# Each is routed again whole in the next stage; none of them reaches
# Metal5 (the plan refuses such a net).
set cleared 0
foreach net_name [concat $eco2_new_nets $eco2_old_nets] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}

write_db $eco2_dir/eco2_1_edit.odb
write_def $eco2_dir/eco2_1_edit.def

set report [open $eco2_dir/reports/edit.rpt w]
puts $report "Cells locked: $locked"
puts $report "Pins moved: $moved"
puts $report "New nets: [llength $eco2_new_nets]"
puts $report "Nets of release 1.4 to route again: [llength $eco2_old_nets], wires cleared on $cleared"
close $report
set file [open $eco2_dir/reports/edit.rpt]
puts [read $file]
close $file
