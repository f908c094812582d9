# Layout settings of the derivative with a single-port descriptor queue, on
# top of the low-power base revision's

source lp/settings.tcl

# Macros
# One single-port 256x64 macro holds the descriptor queue. It reads and
# writes on its A port, both on core_clk, and stands on the south edge east
# of the read staging pair, turned so that its pins face north.
dict set macro_kinds descriptor_queue {RM_IHPSG13_1P_256x64_c2_bm_bist core_clk core_clk MX}
dict set macro_counts descriptor_queue 1
set macro_count 5

# Power grid
# The outline is sized anew, so the straps follow the block's own pitch
# rather than release 1.1's strap file.
set strap_file {}

# Timing repair
# Sign-off extracts its slow corner with 1.12 times the rules' capacitance and
# its fast corner with 0.88, and release 1.6's flow timed its routed wires at
# the rules' values. On the first routed layout that put the flow's slack up
# to 0.575 ns above sign-off's on the same endpoints, and with the factors
# within 0.042 ns. The estimates before routing can't take a factor by corner.
set wire_capacitance_scale {slow 1.12 fast 0.88}
set setup_margin 0.05

# The inverted test_mode net runs from the east edge to the PHY reset's
# bypass at the west edge. Under case analysis the timer gives it no slew,
# and its sg13g2_inv_1 driver gave 3.29 ns at sign-off. A pass at placement
# with the case analysis lifted also moved the clock tree (1,438 cells
# against 1,244) and cost 0.82 mW, so the pass runs on the routed wires.
set constant_net_ports {test_mode}

# Power recovery
# The hold stage starts from the routed database, since the recovery stage
# is kept only where sign-off's power run shows it saves power.
set routed_stage 9_route

# Spares
# Release 1.6's spare stage, with a reset buffer in each cluster whose spare
# flops find no reset net of their domain with room within reach. The buffer
# is the reset tree's own leaf driver.
set cts_before_trees q1p/spares_insert.tcl
set spares_plan_options {--reset-buffer sg13g2_buf_1}
