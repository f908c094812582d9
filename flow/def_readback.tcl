# Wires of a written DEF, extracted as sign-off reads them, with each signal
# net's pin count

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(READBACK_DEF)
extract_parasitics -ext_model_file $::env(FLOW_RCX)
write_spef $::env(READBACK_SPEF)

set file [open $::env(READBACK_PINS) w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        puts $file "[$net getName]\t[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]"
    }
}
close $file
