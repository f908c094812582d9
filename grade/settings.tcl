# Layout settings of the 130 MHz grade, on top of the 115 MHz block's

source flow/settings.tcl

# Power grid
# The chip's TopMetal2 stripes and feed points sit over release 1.1's
# straps, so the grid rebuilds them from the strap file that
# grade/start_floorplan.py writes from release 1.1's final DEF.
set strap_file [file join $::env(FLOW_DIR) start straps.tcl]

# Clock trees
# The read staging macros give their data 6.6 to 6.8 ns after the clock at
# the slow corner, which leaves little of the 7.46 ns for wire and skew.
# Their clock pins move up the tree by at most two levels, and the clock of
# their capture registers gets at most four buffers, until each read path
# keeps 0.5 ns on estimated wires. The capture registers' next stage has
# more than 5 ns, and keeps at least 2 ns.
set read_plan_kind read_staging
set read_plan_slack 0.5
set read_plan_macro_levels 2
set read_plan_delays 4
set read_plan_delay_cell sg13g2_buf_2
set read_plan_next_slack 2.0

# Timing repair
# Setup is repaired with a margin over the flow's own view, because sign-off
# read the first routed layout up to 0.435 ns slower on the same endpoints.
set setup_margin 0.55
