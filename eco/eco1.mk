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

# Patch logic, mapped alone behind a wrapper that takes each register as
# release 1.0 stores it
$(ECO1_DIR)/patch/nce_eco1_stored.v: $(FLOW_SUMS)/hold.sum eco/eco1_plan.py | $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	python3 eco/eco1_plan.py stored $(FLOW_DIR)/final.v $@

$(eval $(call content_sum,eco1-patch,eco/eco1_logic.v eco/eco1_logic.sdc $(ECO1_DIR)/patch/nce_eco1_stored.v tools/tools.mk))
$(SUMS)/eco1-patch.sum: $(ECO1_DIR)/patch/nce_eco1_stored.v

$(ECO1_DIR)/patch/nce_eco1_logic.v: $(SUMS)/eco1-patch.sum
	@mkdir -p $(@D)
	$(SYNTH_CELLS) nce_eco1_stored --sdc eco/eco1_logic.sdc -o $@ eco/eco1_logic.v $(ECO1_DIR)/patch/nce_eco1_stored.v > $(@D)/synth.log 2>&1 \
	    || { tail -n 20 $(@D)/synth.log; exit 1; }

# Edit list, from release 1.0's routed netlist
$(eval $(call content_sum,eco1-edits,eco/eco1_plan.py $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_SUMS)/hold.sum))
$(SUMS)/eco1-edits.sum: $(FLOW_SUMS)/hold.sum $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_DIR)/final.odb

$(ECO1_DIR)/edits.tcl: $(SUMS)/eco1-edits.sum $(ECO1_DIR)/patch/nce_eco1_logic.v $(FLOW_DIR)/final.odb
	@mkdir -p $(ECO1_DIR)/reports
	python3 eco/eco1_plan.py $(FLOW_DIR)/final.v $(ECO1_DIR)/patch/nce_eco1_logic.v $(ECO1_DIR)/patch/nce_eco1_stored.v \
	    $@ $(ECO1_DIR)/reports/plan.rpt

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

# Sign-off checks that need only the sources, and the early runs on the
# synthesized netlists, which is all that the ECO has before its layout
ECO1_SIGNOFF_CORES ?= 12

eco1-signoff-function: $(ECO1_SRC)/.patched
	signoff run signoff/nce_eco1.toml --only lock,design,bench,coverage,mutants -j $(ECO1_SIGNOFF_CORES)

eco1-signoff-early: $(ECO1_DIR)/syn/ihp/nce_top.v
	signoff run signoff/nce_eco1.toml --early $(ECO1_DIR)/syn/ihp/nce_top.v -j $(ECO1_SIGNOFF_CORES)

eco1-signoff-sky130-function: $(ECO1_SRC)/.patched
	signoff run signoff/nce_sky130_eco1.toml --only lock,design,bench -j $(ECO1_SIGNOFF_CORES)

eco1-signoff-sky130-early: $(ECO1_DIR)/syn/sky130/nce_top.v
	signoff run signoff/nce_sky130_eco1.toml --early $(ECO1_DIR)/syn/sky130/nce_top.v -j $(ECO1_SIGNOFF_CORES)

# The project's own checks on the ECO: scan shift through every chain of the
# final netlist (the chains are release 1.0's), the four-state reset check on
# the patched RTL and its netlist, the floorplan and scan targets on the final
# layout, equivalence of the final netlist with the patched RTL, and the
# bench at 8 and 32 dies
eco1-scan-sim: $(ECO1_DIR)/final.odb
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO1_DIR)/final.v SCAN_CHAIN_LIST=$(FLOW_DIR)/scan_chains.txt \
	    SCAN_DIR=$(ECO1_DIR)/scan-sim

eco1-xcheck: $(ECO1_DIR)/syn/ihp/nce_top.v
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(ECO1_DIR)/syn/ihp/nce_top.v XCHECK_DIR=$(ECO1_DIR)/xcheck \
	    XCHECK_RTL="$$(cat $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f | sed 's#^#$(ECO1_SRC)/#' | tr '\n' ' ')"

eco1-floorplan-check: $(ECO1_DIR)/final.odb
	FLOOR_DEF=$(FLOW_DIR)/3_scan.def PLACED_DEF=$(ECO1_DIR)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl

eco1-equiv: $(ECO1_DIR)/final.odb $(ECO1_DIR)/syn/ihp/nce_top.v
	cd $(ECO1_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(CURDIR)/$(ECO1_DIR)/final.v \
	    STAGES=$(CURDIR)/$(ECO1_DIR)/syn/ihp/stages SCAN=1 OUT=$(CURDIR)/$(ECO1_DIR)/eq

eco1-own-checks: eco1-scan-sim eco1-xcheck eco1-floorplan-check eco1-equiv eco1-bench-sizes

.PHONY: eco1-signoff-function eco1-signoff-early eco1-signoff-sky130-function eco1-signoff-sky130-early \
    eco1-scan-sim eco1-xcheck eco1-floorplan-check eco1-equiv eco1-own-checks

# Picture of the new cells' region, committed as doc/eco1_region.png
$(ECO1_DIR)/region.png: $(ECO1_DIR)/final.odb eco/eco1_picture.py flow/placement_picture.py
	$(PYTHON_EXE) eco/eco1_picture.py $(FLOW_DIR)/final.def $(ECO1_DIR)/final.def $@ > $(ECO1_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/logs/picture.log; exit 1; }

# The placement by unit, as make picture draws release 1.0's
$(ECO1_DIR)/placement.png: $(ECO1_DIR)/final.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(ECO1_DIR)/final.def $@ > $(ECO1_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/logs/placement_picture.log; exit 1; }

eco1-picture: $(ECO1_DIR)/region.png $(ECO1_DIR)/placement.png

.PHONY: eco1-picture

# Worst paths of each mode and corner on sign-off's extracted wires of the
# ECO, as make paths gives them for release 1.0
ECO1_PARASITICS ?= build/signoff/nce_eco1/parasitics

# $(call eco1_paths_session,MODE,CORNER)
define eco1_paths_session
	@FLOW_DIR=$(ECO1_DIR) PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$($(2)_PATHS_LIBS)" \
	    PATHS_SPEF=$(ECO1_PARASITICS)/$(notdir $($(2)_PATHS_SPEF)) \
	    $(PNR_RUN) flow/paths.tcl > $(ECO1_DIR)/logs/paths_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(ECO1_DIR)/logs/paths_$(1)_$(2).log; exit 1; }
	@cat $(ECO1_DIR)/reports/paths_$(1)_$(2).rpt
	@echo
endef

eco1-paths: $(ECO1_DIR)/final.odb
	@mkdir -p $(ECO1_DIR)/logs
	$(call eco1_paths_session,func,slow)
	$(call eco1_paths_session,func,typ)
	$(call eco1_paths_session,func,fast)
	$(call eco1_paths_session,shift,slow)
	$(call eco1_paths_session,shift,fast)

.PHONY: eco1-paths
