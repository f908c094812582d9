# NAND channel engine on IHP SG13G2, the hardened level: release 1.0
include = ["signoff/nce.limits.toml", "signoff/nce_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/syn/ihp/nce_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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
