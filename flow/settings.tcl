# Layout settings of nce_top, by stage

# Floorplan
set core_utilization 0.53
set core_aspect 4.0
set core_margin_x 4.80
set core_margin_y 3.78
set row_site CoreSite
set track_pitch_x 0.48
set track_pitch_y 0.42

# Every flop is sized at its scan twin, and the scan stage swaps it for that twin.
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Macros
# A macro is known by its master and the clocks of its A (write) and B
# (read) ports. Each row runs west to east along its edge.
set macro_kinds {
    program_staging  {RM_IHPSG13_2P_512x32_c2_bm_bist core_clk phy_clk  R0}
    read_staging     {RM_IHPSG13_2P_512x32_c2_bm_bist phy_clk  core_clk MX}
    descriptor_queue {RM_IHPSG13_2P_256x32_c2_bm_bist core_clk core_clk MX}
}
set macro_rows {
    north {program_staging}
    south {read_staging descriptor_queue}
}
set macro_counts {
    program_staging  2
    read_staging     2
    descriptor_queue 2
}
set macro_count 6
set macro_halo 10.0
set macro_gap 20.0

# Pins
# Ports by interface and edge. On the north edge the ECC ports come first
# from the west channel, and core_clk sits at the middle.
set pin_edges {
    ecc_*       north
    core_clk    north
    core_rst_n  north
    cmd_*       north
    cpl_*       north
    phy_*       west
    apb_*       east
    test_mode   east
    scan_*      east
}
set pin_layers_north {Metal2 Metal4}
set pin_layers_side {Metal3 Metal5}
set pin_pitch 2.4

# Power grid
# One VDD and one VSS TopMetal1 strap in each pitch, set from the static
# IR-drop analysis against the 3% limit on each rail. The first strap stands
# a quarter pitch in from the core's west edge. Where a strap file is given,
# with each net's strap centres and widths, the grid takes its width, pitch
# and offset from that file instead and is checked against it.
set strap_width 2.2
set strap_pitch 75.6
set strap_file {}

# Clock trees
# IHP's fanout limit of 8 holds for clock nets too, so no leaf drives more.
# The tree builder spends skew on timing unless it is bounded. Setup has
# about a nanosecond to spare, so the bound is tight, which keeps the port
# registers near the mean arrival and helps hold at the SRAM inputs.
set clock_cluster_size 8
set clock_max_skew 0.1
set clock_tree_options {}
set clock_port_buffer sg13g2_buf_16

# Scripts that a derived layout runs inside the tree stage, before the trees
# are built and right after, none here
set cts_before_trees {}
set cts_after_trees {}

# Macro kind whose read clock is planned once the tree is built, none here
set read_plan_kind {}

# Timing repair
# The SRAMs need about 0.9 ns of hold at the slow corner. Hold is padded to
# 0.1 ns past the need on estimated wires. The estimates overstate the long
# wires into the SRAMs, so hold is repaired once more on extracted wires, to
# 0.05 ns, which covers sign-off's lighter wires at the fast corner.
set hold_margin 0.1
set routed_hold_margin 0.05
set setup_margin 0.0

# Routed database that the hold stage starts from, with its extracted wires
set routed_stage 9_route

# Ports held at 0 by case analysis in the functional constraints whose nets
# get one more repair pass in the hold stage with the case analysis lifted,
# none here
set constant_net_ports {}

# Capacitance of the extracted wires by corner (slow, typ, fast), as a factor
# on the kit's nominal rules. Empty leaves every corner at the rules' values.
set wire_capacitance_scale {}

# Cells that the tree and the repairs may not add
set dont_use {
    sg13g2_df* sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set top_supply_layer TopMetal1

# Share of each layer's tracks that global routing keeps back, which also
# holds for the placement's routing estimate. Metal2 is kept free for pin
# access, since crowding it slows detailed routing.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Tracks over the adjusted capacity that the global route stage accepts.
# Empty accepts any overflow that the router itself lets through.
set route_overflow_limit {}

# Antenna ratios are kept 30% below the rule's, in percent
set antenna_margin 30

# Fill
# Decap cells break the kit's rule M1.b, so the rows get plain fill cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Placement
set place_density 0.62


# Sites of padding on each side of the cells that match a pattern, kept in
# global and legal placement
set place_padding {}

# Clocks and scan
set clock_ports {core_clk phy_clk apb_clk}
set scan_enable_port scan_en
