# NAND channel engine on IHP SG13G2: release 1.1, an ECO on release 1.0's
# routed database
include = ["signoff/nce.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_eco1.json"
patience = 3

[files]
synth = "build/eco1/syn/ihp/nce_top.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

# The kit's extra DRC rules run on one core for over half an hour at this
# size; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Release 1.0's routed database is the start. The logic and the netlist
# change with the function, and the new cells need the base layers, so those
# three are not kept; fill cells are not counted.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds the cells of two RTL changes to release 1.0's layout and moves nothing else"

# The ECO's own targets, on the [frozen] figures; the run record derives
# each bound from the changes' logic
[[goal]]
figure = "cells_added"
max = 330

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
max = 860

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_shift.sdc"]
