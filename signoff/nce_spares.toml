# NAND channel engine on IHP SG13G2: release 1.4, spare cell clusters added to
# release 1.1's routed database
include = ["signoff/nce.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_eco1.json"
patience = 3

[files]
synth = "build/eco1/syn/ihp/nce_top.v"
def = "build/spares/final.def"
gds = "build/spares/final.gds"

# The kit's extra DRC rules run on one core for over half an hour at this
# size; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Release 1.1's routed database is the start. Its cells, clock tree and
# placement are kept; the spares and their tie cells are the only cells
# added, and the spare flops the only sinks added to the tree. Fill cells are
# not counted. The router may move release 1.1's wires where a new one needs
# the room, which the nets_rerouted goal bounds.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["spare_*"]
reason = "release 1.4 adds spare cell clusters, each spare flop clocked and reset from its domain's trees, to release 1.1's layout; no cell of release 1.1 is moved, removed or resized"

# The ECO's own targets, on the [frozen] figures. The spare cell document
# (section "The stages") derives each bound. Sign-off counts neither fill nor
# antenna diodes as cells, so the 135 spare diodes are left out of the 2,970
# spare cells. The nets rerouted are the 540 new tie nets, the 332 clock and
# reset nets that took a spare flop, and release 1.1's nets that the router
# moved to make room, 478 to 534 in the trial layouts, bounded at 560.
[[goal]]
figure = "cells_added"
min = 2835
max = 2835

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1432

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_shift.sdc"]
