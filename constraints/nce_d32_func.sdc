# nce_top, functional mode, IHP SG13G2, the 32-die derivative

# Clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name phy_clk -period 20.0 [get_ports phy_clk]
create_clock -name apb_clk -period 25.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks phy_clk]
set_clock_uncertainty -setup 0.75 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode: test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {ecc_enc_req_valid ecc_enc_req_tag* ecc_enc_req_die* ecc_enc_ready
                            ecc_dec_valid ecc_dec_data* ecc_dec_tag* ecc_dec_die* ecc_dec_last}]
set_load 0.020 [get_ports {cmd_ready cpl_valid cpl_data*}]
set_load 0.015 [get_ports {phy_ce_n* phy_cyc_valid phy_cyc_type* phy_dq_out*}]
set_load 0.020 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 0.020 [get_ports scan_out*]
set_max_fanout 8 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set phy [at_mean_arrival phy_clk]
set apb [at_mean_arrival apb_clk]

# ECC codec (north)
set ecc_inputs [get_ports {ecc_enc_req_ready ecc_enc_valid ecc_enc_data* ecc_enc_last ecc_dec_credit}]
set ecc_outputs [get_ports {ecc_enc_req_valid ecc_enc_req_tag* ecc_enc_req_die* ecc_enc_ready
                             ecc_dec_valid ecc_dec_data* ecc_dec_tag* ecc_dec_die* ecc_dec_last}]
set_input_delay {*}$core -max 3.5 $ecc_inputs
set_input_delay {*}$core -min 0.0 $ecc_inputs
set_output_delay {*}$core -max 3.5 $ecc_outputs
set_output_delay {*}$core -min 0.0 $ecc_outputs

# Command and completion (north)
set cmd_inputs [get_ports {cmd_valid cmd_desc* cpl_ready}]
set cmd_outputs [get_ports {cmd_ready cpl_valid cpl_data*}]
set_input_delay {*}$core -max 4.8 $cmd_inputs
set_input_delay {*}$core -min 0.0 $cmd_inputs
set_output_delay {*}$core -max 4.8 $cmd_outputs
set_output_delay {*}$core -min 0.0 $cmd_outputs

# PHY (west)
set phy_inputs [get_ports {phy_ready phy_dq_in* phy_dq_in_valid}]
set phy_outputs [get_ports {phy_ce_n* phy_cyc_valid phy_cyc_type* phy_dq_out*}]
set_input_delay {*}$phy -max 8.0 $phy_inputs
set_input_delay {*}$phy -min 0.0 $phy_inputs
set_output_delay {*}$phy -max 8.0 $phy_outputs
set_output_delay {*}$phy -min 0.0 $phy_outputs

# APB (east)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 12.5 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 12.5 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Test ports (east)
set_input_delay {*}$core -max 4.8 [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# A scan port is timed against the clock of its chain, found from the register
# that it reaches. Before the chains are stitched it reaches nothing and takes
# core_clk.
proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    set names [lmap cell $cells { get_full_name $cell }]
    foreach clock {core_clk phy_clk apb_clk} {
        foreach register [all_registers -clock $clock -cells] {
            if {[get_full_name $register] in $names} { return $clock }
        }
    }
    return core_clk
}
foreach port [get_ports {scan_in* scan_out*}] {
    set clock [chain_clock $port]
    set outside [at_mean_arrival $clock]
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max 4.8 $port
        set_input_delay {*}$outside -min 0.0 $port
    } else {
        set_output_delay {*}$outside -max 4.8 $port
        set_output_delay {*}$outside -min 0.0 $port
    }
}

# Crossings
#
# Every crossing path is bounded by the shorter period, so that the bits of a
# Gray pointer or a toggle land within one core cycle of each other, and its
# hold check is dropped because the receiving side samples it asynchronously.
set crossing_bound 8.695

# The first stage of every nce_sync takes one signal from another clock domain
# (Gray pointer bits, handshake toggles, reset status), so its data pin is the
# end of a crossing whatever drives it.
set sync_inputs [get_pins -hierarchical {*_sync.stage[0]*/D}]

# Bounded, not cut: a Gray pointer's bits must arrive within one core cycle of each other.
set_max_delay $crossing_bound -ignore_clock_latency -to $sync_inputs
# No hold check, because the synchronizer samples an asynchronous signal.
set_false_path -hold -to $sync_inputs

# Words of the command and response FIFOs are held in flops and read on the
# other clock only under a synchronized write pointer.
set cmd_words [get_cells -hierarchical {u_cmd_fifo.g_entry*.value*}]
set rsp_words [get_cells -hierarchical {u_rsp_fifo.g_entry*.value*}]

# Command FIFO words reach phy_clk only after their write pointer has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $cmd_words -to [get_clocks phy_clk]
# No hold check, because the word stays still for two phy_clk cycles before it is read.
set_false_path -hold -from $cmd_words -to [get_clocks phy_clk]
# Response FIFO words reach core_clk only after their write pointer has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $rsp_words -to [get_clocks core_clk]
# No hold check, because the word stays still for two core_clk cycles before it is read.
set_false_path -hold -from $rsp_words -to [get_clocks core_clk]

# The APB bridge holds address, write data and direction across the request
# toggle, and the core holds read data across the acknowledge toggle.
set apb_held [get_cells -hierarchical {u_apb_bridge.hold_*}]
set core_held [get_cells -hierarchical {u_apb_bridge.answer_*}]

# The held APB access is read on core_clk only after its request toggle has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
# No hold check, because the held access does not change until the acknowledge returns.
set_false_path -hold -from $apb_held -to [get_clocks core_clk]
# Held read data is read on apb_clk only after its acknowledge toggle has been synchronized.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_held -to [get_clocks apb_clk]
# No hold check, because the read data does not change until the next request.
set_false_path -hold -from $core_held -to [get_clocks apb_clk]

# Resets
#
# Each raw reset clears its own domain through an nce_reset_sync, which takes
# it asynchronously. It still gets its clock's port budget, and the bound below
# counts from that clock's edge, so it leaves 3.9 ns from the port to
# the synchronizers.
set_input_delay {*}$core -max 4.8 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$phy -max 4.8 [get_ports phy_rst_n]
set_input_delay {*}$phy -min 0.0 [get_ports phy_rst_n]
set_input_delay {*}$apb -max 4.8 [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0.0 [get_ports apb_rst_n]
set raw_resets [get_ports {core_rst_n phy_rst_n apb_rst_n}]

# The raw resets are asynchronous inputs, bounded so that their wires to the synchronizers stay short.
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
# No removal or hold check, because the reset synchronizers take the raw reset asynchronously.
set_false_path -hold -from $raw_resets
