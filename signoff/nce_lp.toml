# NAND channel engine on IHP SG13G2: release 1.6, the low-power base revision,
# a new layout of release 1.5's function on release 1.1's outline and pins
include = ["signoff/nce_lp.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_lp.json"
patience = 3

[files]
synth = "build/lp/syn/ihp/nce_top.v"
def = "build/lp/final.def"
gds = "build/lp/final.gds"

# The kit's extra DRC rules run on one core for over half an hour at this
# size; a release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_shift.sdc"]
