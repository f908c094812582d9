# Hand-off views of nce_top from the final database

HANDOFF_DIR ?= build/handoff
# The database that the views are written from, and the sums of its last
# layout stage and of its GDS
HANDOFF_FLOW_DIR ?= $(FLOW_DIR)
HANDOFF_DB_SUM ?= $(FLOW_SUMS)/hold.sum
HANDOFF_GDS_SUM ?= $(FLOW_SUMS)/gds.sum
HANDOFF_SUMS := $(HANDOFF_DIR)/sums
HANDOFF_SDC := $(HANDOFF_DIR)/work/nce_func_views.sdc
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

export HANDOFF_DIR HANDOFF_SDC HANDOFF_CORNERS

# Libraries and wire scale of each corner
# The kit's extraction rules that the flow uses give nominal wires only. The
# kit's separate minimum and maximum rule sets lie about 11% either side of
# their own nominal set in both resistance and capacitance on this layout, so
# the nominal extraction is scaled by that much at the slow and fast corners.
slow_1p08V_125C_LIBS = $(FLOW_LIBS)
typ_1p20V_25C_LIBS = $(FLOW_LIBS_TYP)
fast_1p32V_m40C_LIBS = $(FLOW_LIBS_FAST)
slow_1p08V_125C_RC_SCALE = 1.11
typ_1p20V_25C_RC_SCALE = 1
fast_1p32V_m40C_RC_SCALE = 0.89

HANDOFF_VIEWS := $(HANDOFF_DIR)/nce_top.gds $(HANDOFF_DIR)/nce_top.lef $(HANDOFF_DIR)/nce_top.v \
    $(HANDOFF_DIR)/nce_top_pg.v $(HANDOFF_DIR)/nce_func.sdc $(HANDOFF_DIR)/nce_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nce_top_$(corner).lib $(HANDOFF_DIR)/nce_top_$(corner).spef)

# sky130 reference, synthesized only
SKY130_NETLIST ?= build/syn/sky130/nce_top.v
SKY130_CONFIG ?= signoff/nce_sky130.toml
SKY130_BENCH_FILES ?= designs/nce_sky130.json $(wildcard tb/* model/*.sv)
SKY130_SDC := constraints/nce_sky130_func.sdc
SKY130_HANDOFF := $(HANDOFF_DIR)/sky130
SKY130_VIEWS := $(SKY130_HANDOFF)/nce_top.v $(SKY130_HANDOFF)/cells.rpt $(SKY130_HANDOFF)/timing.rpt \
    $(SKY130_HANDOFF)/gatesim.rpt
SKY130_GATESIM_DIR := $(HANDOFF_DIR)/work/sky130-gatesim
SKY130_GATESIM = signoff run $(SKY130_CONFIG) --only gatesim --out $(SKY130_GATESIM_DIR) -j $(THREADS)

# Stand-alone constraints, and the port delays of the flow's session
HANDOFF_MODES := func shift
HANDOFF_PORTS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/ports_$(mode)_flow.txt)
HANDOFF_SDC_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/sdc_check_$(mode).rpt)
HANDOFF_SPEF_SLOW = $(HANDOFF_DIR)/nce_top_slow_1p08V_125C.spef

# View inputs
handoff_gds_INPUTS = $(HANDOFF_GDS_SUM)
handoff_sdc_INPUTS = $(FLOW_SDC) $(FLOW_SDC_SHIFT)
handoff_layout_INPUTS = $(HANDOFF_DB_SUM) flow/handoff.tcl $(FLOW_LIBS_TYP)
handoff_layout_WORDS = $(FLOW_LEFS) $(FLOW_LIBS_TYP)
handoff_standalone_INPUTS = $(HANDOFF_DB_SUM) flow/handoff_sdc.tcl flow/port_timing.tcl flow/text.tcl \
    $(FLOW_COMMON) $(FLOW_TIMING)
handoff_standalone_WORDS = $(FLOW_LEFS) $(FLOW_LIBS) $(FLOW_LIBS_FAST)
handoff_sky130_INPUTS = $(SKY130_NETLIST) flow/handoff_sky130.tcl flow/text.tcl $(SKY130_SDC) $(SKY130_LIB_SLOW)
handoff_sky130_WORDS = $(SKY130_LEF) $(SKY130_LIB_SLOW)
handoff_gatesim_INPUTS = $(SKY130_NETLIST) $(SKY130_BENCH_FILES) $(SKY130_CONFIG) signoff/nce_sky130.limits.toml \
    signoff/pending

# As in the layout flow, a sum file is rewritten only when its content
# changes, so a view is rebuilt on a change of content, not of dates.
$(HANDOFF_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(handoff_$*_INPUTS); echo "$(handoff_$*_WORDS)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(HANDOFF_SUMS)/gds.sum: $(HANDOFF_GDS_SUM)
$(HANDOFF_SUMS)/layout.sum: $(HANDOFF_DB_SUM)
$(HANDOFF_SUMS)/standalone.sum: $(HANDOFF_DB_SUM)
$(HANDOFF_SUMS)/sky130.sum $(HANDOFF_SUMS)/gatesim.sum: $(SKY130_NETLIST)

# $(call handoff_run,LOG,SCRIPT,SETTINGS)
define handoff_run
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	@echo "hand-off: $(1)"
	@FLOW_DIR=$(HANDOFF_FLOW_DIR) $(3) $(PNR_RUN) $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(HANDOFF_DIR)/logs/$(1).log; echo "hand-off: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; }
endef

# $(call handoff_session,VIEW,LIBERTY FILES,WIRE SCALE)
handoff_session = $(call handoff_run,$(1),flow/handoff.tcl,HANDOFF_VIEW=$(1) HANDOFF_LIBS="$(2)" HANDOFF_RC_SCALE=$(3))

# GDS, as built
$(HANDOFF_DIR)/nce_top.gds: $(HANDOFF_SUMS)/gds.sum | $(HANDOFF_FLOW_DIR)/final.gds
	cp $(HANDOFF_FLOW_DIR)/final.gds $@

# Abstract and netlists
$(HANDOFF_DIR)/nce_top.lef $(HANDOFF_DIR)/nce_top.v $(HANDOFF_DIR)/nce_top_pg.v &: \
        $(HANDOFF_SUMS)/layout.sum | $(HANDOFF_FLOW_DIR)/final.odb
	$(call handoff_session,layout,$(FLOW_LIBS_TYP),1)

# Constraints of the timing models
# write_timing_model counts an input's driving cell into every arc that
# starts at the port, and the chip's own drivers are counted again at the
# top, so the driving cells are left out here.
$(HANDOFF_SDC): $(HANDOFF_SUMS)/sdc.sum
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $(FLOW_SDC) > $@

# Parasitics and timing model of each corner, in a session of its own,
# because a session with several corners gives every model the slow
# corner's clock-to-output delays.
define handoff_corner
handoff_$(1)_INPUTS = $(HANDOFF_DB_SUM) flow/handoff.tcl $(FLOW_RCX) $$($(1)_LIBS) $(HANDOFF_SDC)
handoff_$(1)_WORDS = $(FLOW_LEFS) $$($(1)_LIBS) $$($(1)_RC_SCALE)
$(HANDOFF_SUMS)/$(1).sum: $(HANDOFF_DB_SUM) $(HANDOFF_SDC)

$(HANDOFF_DIR)/nce_top_$(1).lib $(HANDOFF_DIR)/nce_top_$(1).spef &: $(HANDOFF_SUMS)/$(1).sum | $(HANDOFF_FLOW_DIR)/final.odb
	$$(call handoff_session,$(1),$$($(1)_LIBS),$$($(1)_RC_SCALE))
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Stand-alone constraints
# Both SDCs are written from a session set up as the flow's own after the
# tree, so every port delay names the register clock pin that the flow took
# for it. The slow SPEF gives the port timing that the read check compares.
$(HANDOFF_DIR)/nce_func.sdc $(HANDOFF_DIR)/nce_shift.sdc $(HANDOFF_PORTS) &: \
        $(HANDOFF_SUMS)/standalone.sum $(HANDOFF_SPEF_SLOW) | $(HANDOFF_FLOW_DIR)/final.odb
	$(call handoff_run,standalone_sdc,flow/handoff_sdc.tcl,HANDOFF_MODES="$(HANDOFF_MODES)")

# Each stand-alone SDC is read on the hand-off views alone.
$(HANDOFF_DIR)/work/sdc_check_%.rpt: $(HANDOFF_DIR)/nce_%.sdc $(HANDOFF_DIR)/work/ports_%_flow.txt \
        $(HANDOFF_DIR)/nce_top.v $(HANDOFF_SPEF_SLOW) flow/handoff_sdc_check.tcl flow/text.tcl \
        flow/port_timing.tcl
	$(call handoff_run,sdc_check_$*,flow/handoff_sdc_check.tcl,CHECK_SDC=$< CHECK_PORTS=$(word 2,$^) \
	    CHECK_REPORT=$@ HANDOFF_LIBS="$(FLOW_LIBS)")

# sky130 reference: netlist, cells and timing, and the bench on its netlist
$(SKY130_HANDOFF)/nce_top.v: $(HANDOFF_SUMS)/sky130.sum
	@mkdir -p $(@D)
	cp $(SKY130_NETLIST) $@

SKY130_SETTINGS = SKY130_NETLIST=$(SKY130_NETLIST) SKY130_SDC=$(SKY130_SDC) SKY130_CLASSES=$(dir $(SKY130_NETLIST))classes.txt \
    SKY130_CELL_LIB=$(SKY130_CELL_LIB_SLOW) SKY130_SRAM_LIBS="$(SKY130_SRAM_LIB_TYP)" SKY130_SRAMS="$(SKY130_SRAMS)" \
    SKY130_LEFS="$(SKY130_LEF)"

$(SKY130_HANDOFF)/cells.rpt $(SKY130_HANDOFF)/timing.rpt &: $(HANDOFF_SUMS)/sky130.sum
	$(call handoff_run,sky130,flow/handoff_sky130.tcl,$(SKY130_SETTINGS))

$(SKY130_GATESIM_DIR)/report.json: $(HANDOFF_SUMS)/gatesim.sum
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "hand-off: sky130 gatesim"
	@$(SKY130_GATESIM) > $(HANDOFF_DIR)/logs/sky130_gatesim.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/logs/sky130_gatesim.log; echo "hand-off: sky130 gatesim failed"; exit 1; }

$(SKY130_HANDOFF)/gatesim.rpt: $(SKY130_GATESIM_DIR)/report.json flow/handoff_gatesim.py
	@mkdir -p $(@D)
	python3 flow/handoff_gatesim.py $< "$(SKY130_GATESIM)" $@

# Every view is checked on each call: present, not empty, the LEF at the
# die's size with every port, every port in each Liberty model, each sky130
# report with its sections, and no SDC that sources another file.
handoff-views: $(HANDOFF_VIEWS) $(SKY130_VIEWS) $(HANDOFF_SDC_CHECKS)
	$(call handoff_session,check,,1)
	@grep -v "^\[\|^generated-by\|^read " $(HANDOFF_DIR)/logs/check.log

# Failing cases of the hand-off checks
HANDOFF_CASE_DIR := $(HANDOFF_DIR)-cases

# A copy of the views without the sky130 bench report, which the view check
# must name. The copies are hard links, since nothing here writes to them.
handoff-check-case: $(HANDOFF_VIEWS) $(SKY130_VIEWS)
	@rm -rf $(HANDOFF_CASE_DIR)/views
	@mkdir -p $(HANDOFF_CASE_DIR)/views/sky130
	@cp -l $(HANDOFF_VIEWS) $(HANDOFF_CASE_DIR)/views/
	@cp -l $(SKY130_VIEWS) $(HANDOFF_CASE_DIR)/views/sky130/
	@rm $(HANDOFF_CASE_DIR)/views/sky130/gatesim.rpt
	@if HANDOFF_VIEW=check HANDOFF_DIR=$(HANDOFF_CASE_DIR)/views HANDOFF_LIBS= HANDOFF_RC_SCALE=1 \
	        $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_CASE_DIR)/check.log 2>&1; then \
	    echo "handoff-check-case: the views without sky130/gatesim.rpt passed"; exit 1; fi
	@grep -q "^  .*sky130/gatesim.rpt is missing or empty" $(HANDOFF_CASE_DIR)/check.log \
	    || { echo "handoff-check-case: failed without naming the missing report, see $(HANDOFF_CASE_DIR)/check.log"; exit 1; }
	@grep -A 3 "^Faults:" $(HANDOFF_CASE_DIR)/check.log
	@echo "handoff-check-case: the views without sky130/gatesim.rpt failed, as they must"

# Bad input: one instance of the sky130 netlist names an RTL module
handoff-sky130-case: $(SKY130_NETLIST)
	@mkdir -p $(HANDOFF_CASE_DIR)/sky130
	python3 tests/cases/unmapped_cell.py $(SKY130_NETLIST) sky130_fd_sc_hd__mux2_1 $(HANDOFF_CASE_DIR)/unmapped.v
	@if $(SKY130_SETTINGS) SKY130_NETLIST=$(HANDOFF_CASE_DIR)/unmapped.v HANDOFF_DIR=$(HANDOFF_CASE_DIR) \
	        $(PNR_RUN) flow/handoff_sky130.tcl > $(HANDOFF_CASE_DIR)/sky130.log 2>&1; then \
	    echo "handoff-sky130-case: the netlist with an unmapped cell passed"; exit 1; fi
	@grep -q "^  nce_sync " $(HANDOFF_CASE_DIR)/sky130/cells.rpt \
	    || { echo "handoff-sky130-case: failed without naming nce_sync, see $(HANDOFF_CASE_DIR)/sky130.log"; exit 1; }
	@grep -A 2 "^Cells that are not library cells" $(HANDOFF_CASE_DIR)/sky130/cells.rpt
	@echo "handoff-sky130-case: the netlist with an unmapped cell failed, as it must"

# Bad input: the functional SDC with a source line, a misspelt port and a
# changed budget, each of which the read check must name
handoff-sdc-case: $(HANDOFF_DIR)/nce_func.sdc $(HANDOFF_DIR)/work/ports_func_flow.txt $(HANDOFF_DIR)/nce_top.v \
        $(HANDOFF_SPEF_SLOW)
	@mkdir -p $(HANDOFF_CASE_DIR)
	python3 tests/cases/handoff_sdc_bad.py $(HANDOFF_DIR)/nce_func.sdc $(HANDOFF_CASE_DIR)/nce_func.sdc
	@if CHECK_SDC=$(HANDOFF_CASE_DIR)/nce_func.sdc CHECK_PORTS=$(HANDOFF_DIR)/work/ports_func_flow.txt \
	        CHECK_REPORT=$(HANDOFF_CASE_DIR)/sdc_check.rpt HANDOFF_LIBS="$(FLOW_LIBS)" \
	        $(PNR_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_CASE_DIR)/sdc_check.log 2>&1; then \
	    echo "handoff-sdc-case: the bad SDC passed"; exit 1; fi
	@grep -q "^  sources another file" $(HANDOFF_CASE_DIR)/sdc_check.rpt \
	    && grep -q "^  read: .*ecc_dec_dat" $(HANDOFF_CASE_DIR)/sdc_check.rpt \
	    && grep -q "^  port: cmd_valid " $(HANDOFF_CASE_DIR)/sdc_check.rpt \
	    || { echo "handoff-sdc-case: a fault went unnamed, see $(HANDOFF_CASE_DIR)/sdc_check.rpt"; exit 1; }
	@grep "^  " $(HANDOFF_CASE_DIR)/sdc_check.rpt
	@echo "handoff-sdc-case: the bad SDC failed, as it must"

# Bad input: a sign-off report in which one run on the netlist fails
handoff-gatesim-case:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@if python3 flow/handoff_gatesim.py tests/cases/gatesim_report_failed.json case \
	        $(HANDOFF_CASE_DIR)/gatesim.rpt 2> $(HANDOFF_CASE_DIR)/gatesim.log; then \
	    echo "handoff-gatesim-case: the failed report passed"; exit 1; fi
	@grep -q "synth/test=urgent is fail" $(HANDOFF_CASE_DIR)/gatesim.log \
	    || { echo "handoff-gatesim-case: failed without naming the run, see $(HANDOFF_CASE_DIR)/gatesim.log"; exit 1; }
	@cat $(HANDOFF_CASE_DIR)/gatesim.log
	@echo "handoff-gatesim-case: the failed report failed, as it must"

.PHONY: handoff-views handoff-check-case handoff-sky130-case handoff-sdc-case handoff-gatesim-case FORCE
