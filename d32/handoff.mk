# Hand-off views of the 32-die derivative, with its own sky130 reference

D32_HANDOFF_DIR := build/handoff-d32

D32_HANDOFF = HANDOFF_DIR=$(D32_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(D32_DIR) HANDOFF_DB_SUM=$(D32_SUMS)/hold.sum \
    HANDOFF_GDS_SUM=$(D32_SUMS)/gds.sum FLOW_SDC=$(D32_SDC) FLOW_SDC_SHIFT=$(D32_SDC_SHIFT) \
    FLOW_SETTINGS=$(D32_SETTINGS) FLOW_LIBS="$(D32_LIBS)" FLOW_LIBS_FAST="$(D32_LIBS_FAST)" \
    FLOW_LIBS_TYP="$(D32_LIBS_TYP)" SKY130_NETLIST=$(D32_SKY130_NETLIST) SKY130_SDC=$(D32_SKY130_SDC) \
    SKY130_CONFIG=signoff/nce_sky130_d32.toml SKY130_BENCH_FILES="designs/nce_sky130_d32.json $(SUMS)/d32-src.sum"

# The derivative's settings and constraints on the command line would also enter the stage sums
# of the other releases, so its database, GDS and sky130 netlist are made here first, and the
# recursive call takes them as they stand (-o) without visiting their rules.
D32_HANDOFF_INPUTS := $(D32_SUMS)/hold.sum $(D32_SUMS)/gds.sum $(D32_DIR)/final.odb $(D32_DIR)/final.gds \
    $(D32_SKY130_NETLIST)
D32_HANDOFF_OLD = $(addprefix -o ,$(D32_HANDOFF_INPUTS))

handoff-d32: $(D32_HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-views $(D32_HANDOFF_OLD) $(D32_HANDOFF)

# Failing cases of the hand-off checks on the derivative's views and its sky130 netlist
handoff-d32-cases: $(D32_HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-check-case handoff-sky130-case handoff-sdc-case $(D32_HANDOFF_OLD) $(D32_HANDOFF)

.PHONY: handoff-d32 handoff-d32-cases
