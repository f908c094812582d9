# NAND channel engine on IHP SG13G2: release 1.2, the 130 MHz grade of release
# 1.1, a new layout on release 1.1's outline and pins
include = ["signoff/nce_130mhz.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_130mhz.json"
patience = 3

[files]
synth = "build/130mhz/syn/nce_top.v"
def = "build/130mhz/final.def"
gds = "build/130mhz/final.gds"

# The kit's extra DRC rules run on one core for over half an hour at this
# size; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Release 1.1's final layout is the start. The grade keeps its ports, pins,
# pin order and outline, so that it takes release 1.1's place in the chip.
# The rest is new by design and left out: netlist and logic, because the
# cells come from a new synthesis against the shorter period; placement and
# base layers, because those cells are placed anew; and the clock tree,
# which is built anew with the read staging SRAMs' planned offsets.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 130 MHz grade is a new layout of release 1.1's function that must drop into release 1.1's place in the chip's floorplan"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_130mhz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_130mhz_shift.sdc"]
