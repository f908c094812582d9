# Scan flops in place of every flop, before the power grid

source flow/load.tcl
read_stage 2_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The twins' pins, from the Liberty
# A twin must have every pin of its flop, plus SCD and SCE.
foreach {flop twin} $scan_twins {
    set flop_pins [lmap pin [get_lib_pins */$flop/*] {get_property $pin name}]
    set twin_pins [lmap pin [get_lib_pins */$twin/*] {get_property $pin name}]
    foreach pin [concat $flop_pins SCD SCE] {
        if {$pin ni $twin_pins} {
            error "$twin lacks pin $pin of $flop"
        }
    }
}

# Swap
# dbInst swapMaster refuses a master with more pins, so each flop is
# destroyed and made again under its own name with the same connections.
set twins [dict values $scan_twins]
set swapped {}
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {$flop in $twins} {
        [$inst findITerm SCE] connect $scan_enable
        continue
    }
    if {![dict exists $scan_twins $flop]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $flop]] $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped $flop
}
dict for {flop count} $swapped {
    puts "SCAN $count x $flop -> [dict get $scan_twins $flop]"
}

write_stage 3_scan
