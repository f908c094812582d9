# Synthesis of nce_top for IHP SG13G2 or the sky130 reference

# Settings from KEY=VALUE words, else the environment
set settings {
    KIT       ihp
    NUM_DIES  16
    RTL       rtl
    OUT       ""
    SDC       ""
    THREADS   4
    EFFORT    medium
    MACROS    ""
    MACRO_COUNT 6
    PDK_ROOT  /opt/pdk
    FLOW_HOME /opt/orfs/flow
}
foreach {key value} $settings {
    if {[info exists env($key)] && $env($key) ne ""} { set value $env($key) }
    set option($key) $value
}
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value] || ![info exists option($key)]} {
        puts stderr "synth.tcl: unknown setting '$word'"
        exit 2
    }
    set option($key) $value
}
set kit $option(KIT)
set num_dies $option(NUM_DIES)
set out $option(OUT)
# The design is built at 16 dies; other sizes get a folder of their own.
if {$out eq ""} {
    set out build/syn/$kit
    if {$num_dies != 16} { append out /n$num_dies }
}
file mkdir $out

# Kit views, slow corner
switch -- $kit {
    ihp {
        set ref $option(PDK_ROOT)/ihp-sg13g2/libs.ref
        set platform $option(FLOW_HOME)/platforms/ihp-sg13g2
        set cell_libs [list $ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
        set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
        if {$option(MACROS) ne ""} {
            set macros $option(MACROS)
        }
        set macro_libs [lmap macro $macros { string cat $ref/sg13g2_sram/lib/$macro _slow_1p08V_125C.lib }]
        set tech_lef $ref/sg13g2_stdcell/lef/sg13g2_tech.lef
        set lefs [concat [list $ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef] \
                      [lmap macro $macros { string cat $ref/sg13g2_sram/lef/$macro .lef }]]
        set tie_high {sg13g2_tiehi L_HI}
        set tie_low {sg13g2_tielo L_LO}
        set clock_gate sg13g2_slgcp_1
        set dont_use {
            sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
            sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
        }
        set classes {
            flop       {^sg13g2_s?df}
            latch      {^sg13g2_dl[hl]}
            clock_gate {^sg13g2_s?lgcp}
            buffer     {^sg13g2_(buf|inv|dlygate)}
            tie        {^sg13g2_tie}
            macro      {^RM_IHPSG13_}
            logic      {^sg13g2_}
        }
        set sdc_default constraints/nce_func.sdc
    }
    sky130 {
        set ref $option(PDK_ROOT)/sky130A/libs.ref
        set platform $option(FLOW_HOME)/platforms/sky130hd
        set cell_libs [list $ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
        # The SRAM macros come with a typical view only (TT, 1.8 V, 25 C), so their
        # paths are estimates here.
        set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
        set macro_libs [lmap macro $macros { string cat $ref/sky130_sram_macros/lib/$macro _TT_1p8V_25C.lib }]
        set tech_lef $ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
        set lefs [concat [list $ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef] \
                      [lmap macro $macros { string cat $ref/sky130_sram_macros/lef/$macro .lef }]]
        set tie_high {sky130_fd_sc_hd__conb_1 HI}
        set tie_low {sky130_fd_sc_hd__conb_1 LO}
        set clock_gate sky130_fd_sc_hd__sdlclkp_*
        set dont_use {
            sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__macro_sparecell
            sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
            sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
            sky130_fd_sc_hd__dlclkp_*
        }
        set classes {
            flop       {^sky130_fd_sc_hd__(s?df|s?edf)}
            latch      {^sky130_fd_sc_hd__dl(x|r)}
            clock_gate {^sky130_fd_sc_hd__s?dlclkp}
            buffer     {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|bufinv|bufbuf|dly|clkdly)}
            tie        {^sky130_fd_sc_hd__conb}
            macro      {^sky130_sram_}
            logic      {^sky130_fd_sc_hd__}
        }
        set sdc_default constraints/nce_sky130_func.sdc
    }
    default {
        puts stderr "synth.tcl: KIT must be ihp or sky130, not '$kit'"
        exit 2
    }
}
set sdc $option(SDC)
if {$sdc eq ""} { set sdc $sdc_default }

# RTL: the kit-independent list, then the kit's wrappers
proc read_file_list {list_file} {
    set folder [file dirname $list_file]
    set files {}
    set handle [open $list_file]
    foreach line [split [read $handle] \n] {
        set line [string trim [regsub {//.*|#.*} $line {}]]
        if {$line eq ""} continue
        if {[string index $line 0] in {- +}} {
            puts stderr "synth.tcl: $list_file holds an option ('$line'), which this script does not pass on"
            exit 1
        }
        if {[file exists $line]} {
            lappend files $line
        } else {
            lappend files [file join $folder $line]
        }
    }
    close $handle
    return $files
}
set sources [read_file_list $option(RTL)/files.f]
if {[file exists $option(RTL)/$kit/files.f]} {
    lappend sources {*}[read_file_list $option(RTL)/$kit/files.f]
} else {
    lappend sources {*}[lsort [glob -directory $option(RTL)/$kit *.v]]
}

# Libraries and layout views
set_thread_count $option(THREADS)
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs
read_lef -tech $tech_lef
read_lef {*}$lefs

# Wire values of the layout flow, so that the estimate sees the router's wires
if {[file exists $platform/setRC.tcl]} { flow_source $platform/setRC.tcl }

# Cells
set_dont_use $dont_use
# IHP's Liberty bars its scan clock gate, which the RTL instantiates.
unset_dont_use -quiet $clock_gate
set_tie_cells -high $tie_high -low $tie_low

# Registers keep their RTL names, and their polarity wherever the library has
# the flop for it, so that the layout and the equivalence check find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

# A netlist simulation starts from X, so a register with a synchronous clear
# gets a gate wherever the cells alone would keep the X through its reset.
set_reset_gates -where_needed
set_reset_inputs {core_rst_n phy_rst_n apb_rst_n}

# Design
read_rtl -top nce_top -parameter NUM_DIES=$num_dies {*}$sources
link_design

# An instantiated clock gate that the RTL ties open must survive too
set gates [get_cells -hierarchical -filter "ref_name =~ $clock_gate"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

# Every netlist of the flow is proved against the RTL, so the rewrites that
# are hardest to prove stay out. On this RTL that gives the same netlist.
synthesize -effort $option(EFFORT) -provable -stages $out/stages
write_netlist $out/nce_top.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt

# Worst setup slack of each clock, with ideal clocks and wires by fan-out
set slack_file [open $out/slack.txt w]
puts $slack_file [format "%-10s %10s  %s" clock slack_ns endpoint]
foreach clock [all_clocks] {
    set name [get_name $clock]
    report_checks -to $clock -format end > $out/slack_$name.txt
    set handle [open $out/slack_$name.txt]
    set text [read $handle]
    close $handle
    if {[regexp {Endpoint (\S+), slack ([-+0-9.e]+)} $text -> endpoint slack]} {
        puts $slack_file [format "%-10s %10s  %s" $name $slack $endpoint]
    } else {
        puts $slack_file [format "%-10s %10s  %s" $name none -]
    }
    file delete $out/slack_$name.txt
}
close $slack_file

# Cell counts by class
foreach {class pattern} $classes {
    set count($class) 0
    set area($class) 0.0
}
set count(unmapped) 0
set area(unmapped) 0.0
set unmapped {}
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    set found unmapped
    foreach {class pattern} $classes {
        if {[regexp $pattern $type]} { set found $class; break }
    }
    if {$found eq "unmapped"} { lappend unmapped "[get_name $cell] ($type)" }
    incr count($found)
    set area($found) [expr {$area($found) + [get_property $cell area]}]
}
set class_file [open $out/classes.txt w]
puts $class_file [format "%-11s %8s %14s" class cells area_um2]
set total_cells 0
set total_area 0.0
foreach class [list {*}[dict keys $classes] unmapped] {
    puts $class_file [format "%-11s %8d %14.1f" $class $count($class) $area($class)]
    incr total_cells $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
puts $class_file [format "%-11s %8d %14.1f" total $total_cells $total_area]
close $class_file

# Checks that fail the run
set faults {}
if {$count(latch)} { lappend faults "$count(latch) latch cells" }
if {$count(unmapped)} { lappend faults "$count(unmapped) cells outside the libraries, such as [lrange $unmapped 0 4]" }
if {$count(macro) != $option(MACRO_COUNT)} { lappend faults "$count(macro) SRAM macros instead of $option(MACRO_COUNT)" }
if {[llength $faults]} {
    puts stderr "synth.tcl: [join $faults {; }]"
    exit 1
}
