# NAND channel engine on IHP SG13G2: release 1.5, two sticky error bits in
# STATUS made from release 1.4's spare cells by a metal-only fix
include = ["signoff/nce.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_eco2.json"
patience = 3

[files]
synth = "build/eco2/syn/ihp/nce_top.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# The kit's extra DRC rules run on one core for over half an hour at this
# size; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Release 1.4's routed database is the start. A metal-only fix leaves every
# cell where it is, fill included, and the clock tree as it is. The spares are
# wired in on Metal1 to Metal4, so Metal5, TopMetal1 and their vias (Via4,
# TopVia1) are kept too. The logic and the netlist change with the function.
[frozen]
start = "build/spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 wires spare cells of release 1.4 into two sticky error bits of STATUS on Metal1 to Metal4 and Via1 to Via3 alone"

# The fix's own targets, on the [frozen] figures
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix's nets, each routed whole with every other wire held: 18 new
# nets, 11 nets that only gain loads, the 2 read data nets whose load moved
# to the fix (each also feeds a fix multiplexer now), and 13 tie nets that
# let go of spare inputs. The plan's mapping report lists them.
[[goal]]
figure = "nets_rerouted"
min = 44
max = 44

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_shift.sdc"]
