# Release 1.5, stage 3: the spliced DEF as the final database, with the router's own checks

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
}
set eco2_dir $::env(ECO2_DIR)
read_def $eco2_dir/eco2_2_spliced.def
set block [ord::get_db_block]

# Lock and dont_touch again
# A DEF carries neither: the edit stage's locked cells come back FIXED, and
# the spares without dont_touch.
set not_fixed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        incr not_fixed
    }
    $inst setPlacementStatus LOCKED
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
if {$not_fixed != 0} {
    error "eco2: $not_fixed cells of the spliced DEF are not fixed in place"
}

write_db $eco2_dir/final.odb
write_def $eco2_dir/final.def
write_verilog $eco2_dir/final.v

# Cells
# Every cell stays locked where release 1.4 put it; the spares that the fix
# uses stay dont_touch like the rest.
set unlocked 0
set touchable 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} {
        incr unlocked
    }
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        incr touchable
    }
}

# Router checks on the whole layout
# The check only warns where metal lies inside a non-default rule's spacing
# (the clock nets' rule), so its messages are kept and counted too.
set wiring [check_wiring]
utl::teeStringBegin
drt::check_drc -output_file $eco2_dir/reports/final_drc.rpt
set messages [utl::teeStringEnd]
set rule_spacing 0
if {[regexp {DRT-9801\] Metal lies inside the spacing of a non-default rule at (\d+) places} $messages -> count]} {
    set rule_spacing $count
} elseif {[regexp {DRT-9801} $messages]} {
    error "eco2: a non-default rule spacing message could not be read: $messages"
}
set violations 0
if {[file exists $eco2_dir/reports/final_drc.rpt]} {
    set file [open $eco2_dir/reports/final_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
} else {
    error "eco2: the design rule check wrote no report"
}
set antennas [check_antennas -report_file $eco2_dir/reports/final_antenna.rpt]

set report [open $eco2_dir/reports/final.rpt w]
puts $report "Cells not locked: $unlocked"
puts $report "Spare cells not dont_touch: $touchable"
puts $report "Wiring faults: $wiring"
puts $report "Design rule violations: $violations"
puts $report "Places inside a non-default rule's spacing: $rule_spacing"
puts $report "Nets that break an antenna rule: $antennas"
close $report
set file [open $eco2_dir/reports/final.rpt]
puts [read $file]
close $file
if {$unlocked != 0 || $touchable != 0 || $wiring != 0 || $violations != 0 || $rule_spacing != 0 || $antennas != 0} {
    error "eco2: the final layout fails its own checks, see $eco2_dir/reports/final.rpt"
}
