# Hand-off views of release 1.7 in a folder of their own, with the wires that sign-off times.
# The flow's rules write them as nce_top.*, and the derivative's own names
# (nce_q1p.*) are hard links to the same files.

Q1P_HANDOFF_DIR ?= build/handoff-q1p
Q1P_HANDOFF_CASE_DIR = $(Q1P_HANDOFF_DIR)-cases

# Inputs
# The layout, the spare map and the sky130 netlist are taken as they stand:
# the hand-off starts no layout stage or synthesis, and stops on a missing
# file. Each can name another layout's files, which tries the rules before
# release 1.7 is laid out and signed off.
Q1P_HANDOFF_LAYOUT ?= $(Q1P_DIR)
Q1P_HANDOFF_SPARE_MAP ?= q1p/spare_map.csv
Q1P_HANDOFF_SKY130_NETLIST ?= $(Q1P_SKY130_NETLIST)
Q1P_HANDOFF_SKY130_CONFIG ?= signoff/nce_sky130_q1p.toml
Q1P_HANDOFF_SKY130_BENCH ?= designs/nce_sky130_q1p.json $(SUMS)/q1p-src.sum
Q1P_SIGNOFF_SPEF_DIR ?= build/signoff/nce_q1p/parasitics
Q1P_RELEASE_LEF ?= build/handoff/nce_top.lef

Q1P_HANDOFF_INPUTS = $(addprefix $(Q1P_HANDOFF_LAYOUT)/,final.odb final.def final.gds) $(Q1P_HANDOFF_SKY130_NETLIST)

# $(call q1p_handoff_inputs,TARGET,FILES)
q1p_handoff_inputs = for file in $(2); do test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; done

# The single-port queue macro is in release 1.7's kit views only, so every
# recursive call reads those in place of the flow's.
Q1P_HANDOFF_KIT = FLOW_LEFS="$(IHP_Q1P_LEF)" FLOW_LIBS="$(IHP_Q1P_LIB_SLOW)" FLOW_LIBS_TYP="$(IHP_Q1P_LIB_TYP)" \
    FLOW_LIBS_FAST="$(IHP_Q1P_LIB_FAST)"

# Wires, timing models and the SPEF comparison are release 1.5's rules,
# pointed at this folder and layout, as for release 1.6, so their messages
# carry release 1.5's target names.
Q1P_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(Q1P_HANDOFF_DIR)/nce_top_$(corner).spef)
Q1P_HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(Q1P_HANDOFF_DIR)/nce_top_$(corner).lib)
Q1P_HANDOFF_DB_SUM = $(Q1P_HANDOFF_DIR)/sums/database.sum
Q1P_HANDOFF_WIRES = ECO2_HANDOFF_DIR=$(Q1P_HANDOFF_DIR) ECO2_HANDOFF_LAYOUT=$(Q1P_HANDOFF_LAYOUT) \
    ECO2_SIGNOFF_SPEF_DIR=$(Q1P_SIGNOFF_SPEF_DIR) $(Q1P_HANDOFF_KIT)

# The other views come from the flow's hand-off rules with release 1.7's
# settings, constraints and kit views, and its own sky130 reference. The
# recursive calls take the layout, the sky130 netlist and the views made here
# as they stand (-o).
Q1P_HANDOFF = HANDOFF_DIR=$(Q1P_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(Q1P_HANDOFF_LAYOUT) HANDOFF_DB_SUM=$(Q1P_HANDOFF_DB_SUM) \
    HANDOFF_GDS_SUM=$(Q1P_HANDOFF_LAYOUT)/final.gds FLOW_SETTINGS=$(Q1P_SETTINGS) FLOW_SDC=$(Q1P_SDC) \
    FLOW_SDC_SHIFT=$(Q1P_SDC_SHIFT) $(Q1P_HANDOFF_KIT) SKY130_NETLIST=$(Q1P_HANDOFF_SKY130_NETLIST) \
    SKY130_CONFIG=$(Q1P_HANDOFF_SKY130_CONFIG) SKY130_BENCH_FILES="$(Q1P_HANDOFF_SKY130_BENCH)"
Q1P_HANDOFF_OLD = $(addprefix -o ,$(Q1P_HANDOFF_INPUTS) $(Q1P_HANDOFF_SPEFS) $(Q1P_HANDOFF_MODELS) $(Q1P_HANDOFF_DB_SUM))
Q1P_HANDOFF_LAYOUT_OLD = $(addprefix -o ,$(Q1P_HANDOFF_INPUTS))

handoff-q1p:
	@$(call q1p_handoff_inputs,handoff-q1p,$(Q1P_HANDOFF_INPUTS) $(Q1P_HANDOFF_SKY130_CONFIG) $(Q1P_HANDOFF_SPARE_MAP))
	@$(MAKE) --no-print-directory $(Q1P_HANDOFF_MODELS) $(Q1P_HANDOFF_LAYOUT_OLD) $(Q1P_HANDOFF_WIRES)
	@mkdir -p $(Q1P_HANDOFF_DIR)
	@cmp -s $(Q1P_HANDOFF_SPARE_MAP) $(Q1P_HANDOFF_DIR)/spare_map.csv || cp $(Q1P_HANDOFF_SPARE_MAP) $(Q1P_HANDOFF_DIR)/spare_map.csv
	@echo "hand-off: spare map from $(Q1P_HANDOFF_SPARE_MAP), $$(grep -v '^#' $(Q1P_HANDOFF_SPARE_MAP) | tail -n +2 | wc -l) spares"
	@$(MAKE) --no-print-directory handoff-views $(Q1P_HANDOFF_OLD) $(Q1P_HANDOFF)
	@for view in $(Q1P_HANDOFF_DIR)/nce_top*.*; do ln -f $$view $(Q1P_HANDOFF_DIR)/$$(basename $$view | sed 's/^nce_top/nce_q1p/'); done
	@echo "hand-off: release 1.7's views also as $(Q1P_HANDOFF_DIR)/nce_q1p*, the same files"

# Failing cases of the flow's hand-off checks on release 1.7's views and its
# sky130 netlist. The bench report case reads no view, and handoff-cases runs it.
handoff-q1p-cases: handoff-q1p
	@$(MAKE) --no-print-directory handoff-check-case handoff-sky130-case handoff-sdc-case $(Q1P_HANDOFF_OLD) $(Q1P_HANDOFF)

# Each corner's SPEF against sign-off's extraction of the same layout
q1p-spef-compare:
	@$(call q1p_handoff_inputs,q1p-spef-compare,$(Q1P_HANDOFF_LAYOUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),$(Q1P_SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(MAKE) --no-print-directory eco2-spef-compare $(Q1P_HANDOFF_LAYOUT_OLD) $(Q1P_HANDOFF_WIRES)

# Bad inputs, as for releases 1.4 to 1.6: the outer corners' SPEFs written
# with the released factors of releases 1.0 to 1.3, and copies of the typical
# SPEF with a net left out, a cut line and no content
q1p-spef-case:
	@$(call q1p_handoff_inputs,q1p-spef-case,$(Q1P_HANDOFF_LAYOUT)/final.def \
	    $(foreach corner,$(HANDOFF_CORNERS),$(Q1P_SIGNOFF_SPEF_DIR)/$(corner).spef))
	@$(MAKE) --no-print-directory eco2-spef-case $(Q1P_HANDOFF_LAYOUT_OLD) $(Q1P_HANDOFF_WIRES)

# Pins against release 1.1's LEF
# The outline is smaller and the pins are spaced anew, so no pin keeps its
# place. Each must keep release 1.1's edge and layer, each edge must keep
# release 1.1's order of pins with core_clk and core_rst_n taken out, and
# those two must take the slots at the middle of the north edge.
Q1P_HANDOFF_LEF = $(Q1P_HANDOFF_DIR)/nce_top.lef

q1p-lef-pins: handoff-q1p
	@$(call q1p_handoff_inputs,q1p-lef-pins,$(Q1P_RELEASE_LEF))
	python3 q1p/lef_pin_order.py $(Q1P_RELEASE_LEF) $(Q1P_HANDOFF_LEF)

# Bad input: release 1.7's LEF with core_clk and cpl_valid swapped, which
# breaks the north order and leaves core_clk off the middle, and phy_clk on
# Metal3 in place of Metal5
Q1P_LEF_CASE = $(Q1P_HANDOFF_CASE_DIR)/nce_top_swapped.lef
Q1P_LEF_CASE_LOG = $(Q1P_HANDOFF_CASE_DIR)/lef_pin_order.log

q1p-lef-pins-case: handoff-q1p
	@$(call q1p_handoff_inputs,q1p-lef-pins-case,$(Q1P_RELEASE_LEF))
	@mkdir -p $(Q1P_HANDOFF_CASE_DIR)
	python3 tests/cases/q1p_lef_pins_bad.py $(Q1P_HANDOFF_LEF) core_clk cpl_valid phy_clk Metal3 $(Q1P_LEF_CASE)
	@if python3 q1p/lef_pin_order.py $(Q1P_RELEASE_LEF) $(Q1P_LEF_CASE) > $(Q1P_LEF_CASE_LOG) 2>&1; then \
	    cat $(Q1P_LEF_CASE_LOG); echo "q1p-lef-pins-case: the LEF with swapped pins and a pin on another layer passed"; exit 1; fi
	@grep -q "^lef-pin-order: north edge: interfaces .* in $(Q1P_LEF_CASE), ecc cmd cpl in " $(Q1P_LEF_CASE_LOG) \
	    && grep -q "^lef-pin-order: pin core_clk: north edge at x .*, not within 2.4 um of the middle" $(Q1P_LEF_CASE_LOG) \
	    && grep -q "^lef-pin-order: pin phy_clk: west edge on Metal5 in .*, west edge on Metal3 in $(Q1P_LEF_CASE)" $(Q1P_LEF_CASE_LOG) \
	    || { cat $(Q1P_LEF_CASE_LOG); echo "q1p-lef-pins-case: a changed pin went unnamed"; exit 1; }
	@cat $(Q1P_LEF_CASE_LOG)
	@echo "q1p-lef-pins-case: the LEF with swapped pins and a pin on another layer failed, as it must"

.PHONY: handoff-q1p handoff-q1p-cases q1p-spef-compare q1p-spef-case q1p-lef-pins q1p-lef-pins-case
