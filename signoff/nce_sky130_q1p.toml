# NAND channel engine, sky130 reference of release 1.7: synthesized only
include = "signoff/nce_sky130.limits.toml"
design = "designs/nce_sky130_q1p.json"

[files]
synth = "build/q1p/syn/sky130/nce_top.v"

# Macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_sky130_func.sdc"]
