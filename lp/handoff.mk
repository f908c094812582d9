# Hand-off views of release 1.6 under release 1.1's file names, with the wires that sign-off times

LP_HANDOFF_DIR ?= build/handoff-lp
LP_HANDOFF_CASE_DIR = $(LP_HANDOFF_DIR)-cases

# Inputs
# The layout, the spare map and the sky130 netlist are taken as they stand:
# the hand-off starts no layout stage or synthesis, and stops on a missing
# file. Each can name another layout's files, which tries the rules before
# release 1.6 is laid out and signed off.
LP_HANDOFF_LAYOUT ?= $(LP_DIR)
LP_HANDOFF_SPARE_MAP ?= lp/spare_map.csv
LP_HANDOFF_SKY130_NETLIST ?= $(LP_SKY130_NETLIST)
LP_HANDOFF_SKY130_CONFIG ?= signoff/nce_sky130_lp.toml
LP_HANDOFF_SKY130_BENCH ?= designs/nce_sky130_lp.json $(SUMS)/lp-src.sum
LP_SIGNOFF_SPEF_DIR ?= build/signoff/nce_lp/parasitics
LP_RELEASE_LEF ?= build/handoff/nce_top.lef

LP_HANDOFF_INPUTS = $(addprefix $(LP_HANDOFF_LAYOUT)/,final.odb final.def final.gds) $(LP_HANDOFF_SKY130_NETLIST)

# $(call lp_handoff_inputs,TARGET,FILES)
lp_handoff_inputs = for file in $(2); do test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; done

# Wires, timing models and the SPEF comparison are release 1.5's rules,
# pointed at this folder and layout, so their messages carry release 1.5's
# target names. The models' constraints are the flow's, as there.
LP_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(LP_HANDOFF_DIR)/nce_top_$(corner).spef)
LP_HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(LP_HANDOFF_DIR)/nce_top_$(corner).lib)
LP_HANDOFF_DB_SUM = $(LP_HANDOFF_DIR)/sums/database.sum
LP_HANDOFF_WIRES = ECO2_HANDOFF_DIR=$(LP_HANDOFF_DIR) ECO2_HANDOFF_LAYOUT=$(LP_HANDOFF_LAYOUT) \
    ECO2_SIGNOFF_SPEF_DIR=$(LP_SIGNOFF_SPEF_DIR)

# The other views come from the flow's hand-off rules with release 1.6's
# settings and constraints, and its own sky130 reference. The recursive calls
# take the layout, the sky130 netlist and the views made here as they stand
# (-o), because the layout's rules would otherwise rebuild a stage whose sums
# moved on.
LP_HANDOFF = HANDOFF_DIR=$(LP_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(LP_HANDOFF_LAYOUT) HANDOFF_DB_SUM=$(LP_HANDOFF_DB_SUM) \
    HANDOFF_GDS_SUM=$(LP_HANDOFF_LAYOUT)/final.gds FLOW_SETTINGS=$(LP_SETTINGS) FLOW_SDC=$(LP_SDC) \
    FLOW_SDC_SHIFT=$(LP_SDC_SHIFT) SKY130_NETLIST=$(LP_HANDOFF_SKY130_NETLIST) \
    SKY130_CONFIG=$(LP_HANDOFF_SKY130_CONFIG) SKY130_BENCH_FILES="$(LP_HANDOFF_SKY130_BENCH)"
LP_HANDOFF_OLD = $(addprefix -o ,$(LP_HANDOFF_INPUTS) $(LP_HANDOFF_SPEFS) $(LP_HANDOFF_MODELS) $(LP_HANDOFF_DB_SUM))
LP_HANDOFF_LAYOUT_OLD = $(addprefix -o ,$(LP_HANDOFF_INPUTS))

handoff-lp:
	@$(call lp_handoff_inputs,handoff-lp,$(LP_HANDOFF_INPUTS) $(LP_HANDOFF_SKY130_CONFIG) $(LP_HANDOFF_SPARE_MAP))
	@$(MAKE) --no-print-directory $(LP_HANDOFF_MODELS) $(LP_HANDOFF_LAYOUT_OLD) $(LP_HANDOFF_WIRES)
	@mkdir -p $(LP_HANDOFF_DIR)
	@cmp -s $(LP_HANDOFF_SPARE_MAP) $(LP_HANDOFF_DIR)/spare_map.csv || cp $(LP_HANDOFF_SPARE_MAP) $(LP_HANDOFF_DIR)/spare_map.csv
	@echo "hand-off: spare map from $(LP_HANDOFF_SPARE_MAP), $$(grep -v '^#' $(LP_HANDOFF_SPARE_MAP) | tail -n +2 | wc -l) spares"
	@$(MAKE) --no-print-directory handoff-views $(LP_HANDOFF_OLD) $(LP_HANDOFF)

# Failing cases of the flow's hand-off checks on release 1.6's views and its
# sky130 netlist. The bench report case reads no view, and handoff-cases runs it.
handoff-lp-cases: handoff-lp
	@$(MAKE) --no-print-directory handoff-check-case handoff-sky130-case handoff-sdc-case $(LP_HANDOFF_OLD) $(LP_HANDOFF)

# Each corner's SPEF against sign-off's extraction of the same layout
lp-spef-compare:
	@$(call lp_handoff_inputs,lp-spef-compare,$(LP_HANDOFF_LAYOUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LP_SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(MAKE) --no-print-directory eco2-spef-compare $(LP_HANDOFF_LAYOUT_OLD) $(LP_HANDOFF_WIRES)

# Bad inputs, as for releases 1.4 and 1.5: the outer corners' SPEFs written
# with the released factors of releases 1.0 to 1.3, and copies of the typical
# SPEF with a net left out, a cut line and no content
lp-spef-case:
	@$(call lp_handoff_inputs,lp-spef-case,$(LP_HANDOFF_LAYOUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),$(LP_SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(MAKE) --no-print-directory eco2-spef-case $(LP_HANDOFF_LAYOUT_OLD) $(LP_HANDOFF_WIRES)

# Outline and pins against release 1.1, each LEF from its own hand-off
LP_HANDOFF_LEF = $(LP_HANDOFF_DIR)/nce_top.lef

lp-lef-pins: handoff-lp
	@$(call lp_handoff_inputs,lp-lef-pins,$(LP_RELEASE_LEF))
	python3 grade/lef_pins.py $(LP_RELEASE_LEF) $(LP_HANDOFF_LEF)

# Bad input: release 1.6's LEF with apb_pready one track up and cpl_valid renamed
LP_LEF_CASE = $(LP_HANDOFF_CASE_DIR)/nce_top_moved.lef
LP_LEF_CASE_LOG = $(LP_HANDOFF_CASE_DIR)/lef_pins.log

lp-lef-pins-case: handoff-lp
	@$(call lp_handoff_inputs,lp-lef-pins-case,$(LP_RELEASE_LEF))
	@mkdir -p $(LP_HANDOFF_CASE_DIR)
	python3 tests/cases/lef_pin_moved.py $(LP_HANDOFF_LEF) $(IHP_TECH_LEF) apb_pready cpl_valid cpl_vld $(LP_LEF_CASE)
	@if python3 grade/lef_pins.py $(LP_RELEASE_LEF) $(LP_LEF_CASE) > $(LP_LEF_CASE_LOG) 2>&1; then \
	    cat $(LP_LEF_CASE_LOG); echo "lp-lef-pins-case: the LEF with a moved and a renamed pin passed"; exit 1; fi
	@grep -q "^lef-pins: pin apb_pready: Metal. rect (.*) in .* is Metal. rect (.*) in " $(LP_LEF_CASE_LOG) \
	    && grep -q "^lef-pins: pin cpl_valid: in $(LP_RELEASE_LEF) only" $(LP_LEF_CASE_LOG) \
	    && grep -q "^lef-pins: pin cpl_vld: in $(LP_LEF_CASE) only" $(LP_LEF_CASE_LOG) \
	    || { cat $(LP_LEF_CASE_LOG); echo "lp-lef-pins-case: a changed pin went unnamed"; exit 1; }
	@cat $(LP_LEF_CASE_LOG)
	@echo "lp-lef-pins-case: the LEF with a moved and a renamed pin failed, as it must"

.PHONY: handoff-lp handoff-lp-cases lp-spef-compare lp-spef-case lp-lef-pins lp-lef-pins-case
