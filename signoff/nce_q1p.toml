# NAND channel engine on IHP SG13G2: release 1.7, release 1.6's function with
# the descriptor queue in one single-port macro, on an outline sized anew
include = ["signoff/nce_q1p.limits.toml", "signoff/nce_q1p_feeds.toml", "signoff/nce_common.toml", "signoff/nce_q1p_macros.toml"]
design = "designs/nce_q1p.json"
patience = 3

[files]
synth = "build/q1p/syn/ihp/nce_top.v"
def = "build/q1p/final.def"
gds = "build/q1p/final.gds"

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
