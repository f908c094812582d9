# Hand-off views of the 130 MHz grade, and its pins against release 1.1's

GRADE_HANDOFF_DIR := build/handoff-130mhz
GRADE_SKY130_NETLIST := $(ECO1_DIR)/syn/sky130/nce_top.v

# The grade has release 1.1's function, so it hands off release 1.1's sky130 reference.
GRADE_HANDOFF = HANDOFF_DIR=$(GRADE_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(GRADE_DIR) HANDOFF_DB_SUM=$(GRADE_SUMS)/hold.sum \
    HANDOFF_GDS_SUM=$(GRADE_SUMS)/gds.sum FLOW_SDC=$(GRADE_SDC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) \
    FLOW_SETTINGS=$(GRADE_SETTINGS) SKY130_NETLIST=$(GRADE_SKY130_NETLIST) SKY130_CONFIG=signoff/nce_sky130_eco1.toml \
    SKY130_BENCH_FILES="designs/nce_sky130_eco1.json $(SUMS)/eco1-src.sum"

# The grade's constraints and settings on the command line also enter the stage sums of releases 1.0
# and 1.1 and of the grade's start floorplan, and any rule that reaches those sums would rebuild the
# layouts. The grade's database, GDS and the sky130 netlist are therefore made here first, and the
# recursive call takes them as they stand (-o) without visiting their rules.
GRADE_HANDOFF_INPUTS := $(GRADE_SUMS)/hold.sum $(GRADE_SUMS)/gds.sum $(GRADE_DIR)/final.odb $(GRADE_DIR)/final.gds \
    $(GRADE_SKY130_NETLIST)
GRADE_HANDOFF_OLD = $(addprefix -o ,$(GRADE_HANDOFF_INPUTS))

handoff-130mhz: $(GRADE_HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-views $(GRADE_HANDOFF_OLD) $(GRADE_HANDOFF)

# Failing cases of the hand-off checks on the grade's views
# The sky130 and gate-level simulation cases read release 1.1's reference only, which
# handoff-cases covers, so they are not run again here.
handoff-130mhz-cases: $(GRADE_HANDOFF_INPUTS)
	@$(MAKE) --no-print-directory handoff-check-case handoff-sdc-case $(GRADE_HANDOFF_OLD) $(GRADE_HANDOFF)

# Outline and pins against release 1.1, each LEF from its own hand-off
GRADE_LEF := $(GRADE_HANDOFF_DIR)/nce_top.lef
RELEASE_LEF := build/handoff/nce_top.lef

130mhz-lef-pins: handoff handoff-130mhz
	python3 grade/lef_pins.py $(RELEASE_LEF) $(GRADE_LEF)

# Bad input: the grade's LEF with apb_pready one track up and cpl_valid renamed
LEF_CASE_DIR := $(GRADE_HANDOFF_DIR)-cases
LEF_CASE := $(LEF_CASE_DIR)/nce_top_moved.lef
LEF_CASE_LOG := $(LEF_CASE_DIR)/lef_pins.log

130mhz-lef-pins-case: handoff handoff-130mhz
	@mkdir -p $(LEF_CASE_DIR)
	python3 tests/cases/lef_pin_moved.py $(GRADE_LEF) $(IHP_TECH_LEF) apb_pready cpl_valid cpl_vld $(LEF_CASE)
	@if python3 grade/lef_pins.py $(RELEASE_LEF) $(LEF_CASE) > $(LEF_CASE_LOG) 2>&1; then \
	    cat $(LEF_CASE_LOG); echo "130mhz-lef-pins-case: the LEF with a moved and a renamed pin passed"; exit 1; fi
	@grep -q "^lef-pins: pin apb_pready: Metal. rect (.*) in .* is Metal. rect (.*) in " $(LEF_CASE_LOG) \
	    && grep -q "^lef-pins: pin cpl_valid: in $(RELEASE_LEF) only" $(LEF_CASE_LOG) \
	    && grep -q "^lef-pins: pin cpl_vld: in $(LEF_CASE) only" $(LEF_CASE_LOG) \
	    || { cat $(LEF_CASE_LOG); echo "130mhz-lef-pins-case: a changed pin went unnamed"; exit 1; }
	@cat $(LEF_CASE_LOG)
	@echo "130mhz-lef-pins-case: the LEF with a moved and a renamed pin failed, as it must"

.PHONY: handoff-130mhz handoff-130mhz-cases 130mhz-lef-pins 130mhz-lef-pins-case
