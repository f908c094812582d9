# Layout settings of the low-power base revision, on top of the block's own

source flow/settings.tcl

# Power grid
# The chip's TopMetal2 stripes and feed points sit over release 1.1's
# straps, so the grid rebuilds them from the strap file written from release
# 1.1's final DEF.
set strap_file [file join $::env(FLOW_DIR) start straps.tcl]

# Clock trees
# The tree is built for about 130 ps of clock-pin slew at the typical corner,
# which sign-off reads against its 150 ps limit, with no buffer stronger than
# its load needs. The builder aims at the slow corner, where slews run about
# 1.5 times longer. A trial at 0.18 ns read 98 ps at typical. The smallest
# buffer is left out, since a leaf of sg13g2_buf_1 behind a gate read 147 ps
# in release 1.5.
set clock_tree_options {-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -max_slew 0.22}

# Spares
# Spare clusters go in once the port buffers stand, so that the search sees
# every cell that sets the coverage, and before the trees, so that the spare
# flops are sinks of their trees. The flops are held right after the trees.
set cts_before_trees lp/spares_insert.tcl
set cts_after_trees lp/spares_hold.tcl

# Power recovery
# Cells on paths with more setup slack than the margin are sized down on the
# routed database, and the hold stage starts from there. The margin is the
# flow-to-sign-off gap of up to 0.435 ns that the grade measured, with 0.165
# ns kept for the ECO stage: a trial at 0.45 left sign-off 0.094 ns.
set recover_setup_margin 0.6
set recover_percent 100
set routed_stage 9_recover
