# Hand-off parasitics of every corner from one extraction

set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir/work

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Nominal wires
# The views are extracted from the DEF that sign-off reads, with the kit's
# rules and the LEF's via resistance. The flow's database carries the
# platform's via resistance (setRC.tcl, a tenth of the LEF's), and on release
# 1.1 the router's own extraction gave net capacitance from 0.93 to 2.2 times
# sign-off's.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLOW_RCX)
set nominal $out_dir/work/nce_top_nominal.spef
write_spef $nominal

# Corners
# Each corner's file is the nominal one with its resistance and capacitance
# units scaled, resistance first in each pair of HANDOFF_WIRE_SCALES.
foreach {corner r_scale c_scale} $::env(HANDOFF_WIRE_SCALES) {
    set spef $out_dir/nce_top_$corner.spef
    set input [open $nominal]
    set output [open $spef.new w]
    set scaled 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*(C|R)_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> kind value unit]} {
            set scale [expr {$kind eq "R" ? $r_scale : $c_scale}]
            set line "*${kind}_UNIT [expr {$value * $scale}] $unit"
            incr scaled
        }
        puts $output $line
        if {[string match {\*NAME_MAP*} $line] || [string match {\*D_NET*} $line]} {
            fcopy $input $output
            break
        }
    }
    close $input
    close $output
    if {$scaled != 2} {
        error "$nominal has $scaled of its two unit lines before the nets"
    }
    file rename -force $spef.new $spef
    puts "hand-off: $corner resistance x $r_scale, capacitance x $c_scale"
}
