# Release 1.1: the first ECO on release 1.0's routed database

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
# Applied in this order to a copy of rtl/, tb/ and model/
ECO1_PATCHES := eco/eco1-rtl.patch eco/eco1-bench.patch
ECO1_TREE_FILES := $(shell find rtl tb model -type f | LC_ALL=C sort)

# Patched tree
$(eval $(call content_sum,eco1-src,$(ECO1_TREE_FILES) $(ECO1_PATCHES)))

$(ECO1_SRC)/.patched: $(SUMS)/eco1-src.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch \
	        || { echo "eco1: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/.patched

# Synthesis of the patched RTL, run inside the tree so that its file lists
# name the patched sources
ECO1_RTL_IHP = $(addprefix $(ECO1_SRC)/,$(shell cat rtl/files.f rtl/ihp/files.f))
ECO1_RTL_SKY130 = $(addprefix $(ECO1_SRC)/,$(shell cat rtl/files.f rtl/sky130/files.f))

$(ECO1_DIR)/syn/ihp/nce_top.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_func.sdc
	@mkdir -p $(ECO1_DIR)/syn/ihp
	cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(ECO1_DIR)/syn/ihp \
	    SDC=$(CURDIR)/constraints/nce_func.sdc > $(CURDIR)/$(ECO1_DIR)/syn/ihp/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO1_DIR)/syn/ihp/synth.log; exit 1; }

$(ECO1_DIR)/syn/sky130/nce_top.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc
	@mkdir -p $(ECO1_DIR)/syn/sky130
	cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=sky130 RTL=rtl OUT=$(CURDIR)/$(ECO1_DIR)/syn/sky130 \
	    SDC=$(CURDIR)/constraints/nce_sky130_func.sdc > $(CURDIR)/$(ECO1_DIR)/syn/sky130/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO1_DIR)/syn/sky130/synth.log; exit 1; }

eco1-synth: $(ECO1_DIR)/syn/ihp/nce_top.v
eco1-synth-sky130: $(ECO1_DIR)/syn/sky130/nce_top.v

.PHONY: eco1-src eco1-synth eco1-synth-sky130

# Patch logic, mapped alone
$(eval $(call content_sum,eco1-patch,eco/eco1_logic.v tools/tools.mk))

$(ECO1_DIR)/patch/nce_eco1_logic.v: $(SUMS)/eco1-patch.sum
	@mkdir -p $(@D)
	$(SYNTH_CELLS) nce_eco1_logic -o $@ eco/eco1_logic.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

# Edit list, from release 1.0's routed netlist
$(eval $(call content_sum,eco1-edits,eco/eco1_plan.py $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_SUMS)/hold.sum))

$(ECO1_DIR)/edits.tcl: $(SUMS)/eco1-edits.sum $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO1_DIR)/reports
	python3 eco/eco1_plan.py $(FLOW_DIR)/final.v $(ECO1_DIR)/patch/nce_eco1_logic.v $@ $(ECO1_DIR)/reports/plan.rpt

# Layout stages on release 1.0's routed database, each from the one before
ECO1_COMMON := flow/load.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SDC_SHIFT)
$(eval $(call content_sum,eco1-edit,eco/eco1_edit.tcl $(ECO1_DIR)/edits.tcl $(ECO1_COMMON)))
$(eval $(call content_sum,eco1-route,$(SUMS)/eco1-edit.sum eco/eco1_route.tcl $(ECO1_COMMON)))
$(eval $(call content_sum,eco1-final,$(SUMS)/eco1-route.sum eco/eco1_final.tcl $(ECO1_COMMON)))
$(eval $(call content_sum,eco1-gds,$(SUMS)/eco1-final.sum flow/gds.py))

# $(call eco1_stage,NAME)
define eco1_stage
	@mkdir -p $(ECO1_DIR)/logs
	@echo "eco1: $(1)"
	@ECO_DIR=$(ECO1_DIR) ECO_START=$(FLOW_DIR)/final.odb $(PNR_RUN) eco/eco1_$(1).tcl > $(ECO1_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO1_DIR)/logs/$(1).log; echo "eco1: $(1) failed, see $(ECO1_DIR)/logs/$(1).log"; exit 1; }
endef

$(SUMS)/eco1-edits.sum: $(FLOW_SUMS)/hold.sum $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_DIR)/final.odb
$(SUMS)/eco1-edit.sum: $(ECO1_DIR)/edits.tcl
$(SUMS)/eco1-route.sum: $(SUMS)/eco1-edit.sum
$(SUMS)/eco1-final.sum: $(SUMS)/eco1-route.sum
$(SUMS)/eco1-gds.sum: $(SUMS)/eco1-final.sum

$(ECO1_DIR)/eco1_1_edit.odb: $(SUMS)/eco1-edit.sum | $(FLOW_DIR)/final.odb
	$(call eco1_stage,edit)

$(ECO1_DIR)/eco1_2_route.odb: $(SUMS)/eco1-route.sum | $(ECO1_DIR)/eco1_1_edit.odb
	$(call eco1_stage,route)

$(ECO1_DIR)/final.odb: $(SUMS)/eco1-final.sum | $(ECO1_DIR)/eco1_2_route.odb
	$(call eco1_stage,final)

$(ECO1_DIR)/final.gds: $(SUMS)/eco1-gds.sum | $(ECO1_DIR)/final.odb
	@echo "eco1: gds"
	@FLOW_DIR=$(ECO1_DIR) $(PYTHON_EXE) flow/gds.py > $(ECO1_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/logs/gds.log; echo "eco1: gds failed, see $(ECO1_DIR)/logs/gds.log"; exit 1; }

$(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb

# The release flow's final report on the ECO's database, which fails on any
# fault it lists
eco1-final-report: $(ECO1_DIR)/final.odb
	@FLOW_DIR=$(ECO1_DIR) $(PNR_RUN) flow/final_report.tcl > $(ECO1_DIR)/logs/final_report.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/logs/final_report.log; exit 1; }
	@sed -n '1,30p' $(ECO1_DIR)/reports/final.rpt

eco1-patch: $(ECO1_DIR)/patch/nce_eco1_logic.v
eco1-edit: $(ECO1_DIR)/eco1_1_edit.odb
eco1-route: $(ECO1_DIR)/eco1_2_route.odb
eco1-layout: $(ECO1_DIR)/final.odb
eco1-gds: $(ECO1_DIR)/final.gds

.PHONY: eco1-patch eco1-edit eco1-route eco1-layout eco1-gds eco1-final-report
