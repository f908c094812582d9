# NAND channel engine on IHP SG13G2: release 1.3, the 32-die derivative of
# release 1.1 with 16 queue entries a die, on its own outline
include = ["signoff/nce_d32.limits.toml", "signoff/nce_d32_feeds.toml", "signoff/nce_common.toml", "signoff/nce_macros.toml"]
design = "designs/nce_d32.json"
patience = 3

[files]
synth = "build/d32/syn/ihp/nce_top.v"
def = "build/d32/final.def"
gds = "build/d32/final.gds"

# The kit's extra DRC rules run on one core for over an hour at this size; a
# release leaves them out above 10,000 cells too
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_d32_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nce_d32_shift.sdc"]
