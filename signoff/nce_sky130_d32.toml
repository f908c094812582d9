# NAND channel engine, sky130 reference of release 1.3, the 32-die derivative:
# synthesized only
include = "signoff/nce_sky130_d32.limits.toml"
design = "designs/nce_sky130_d32.json"

[files]
synth = "build/d32/syn/sky130/nce_top.v"

# Macros
# The queue's wrapper names both sizes, and elaboration keeps the 512x32 one
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nce_sky130_d32_func.sdc"]
