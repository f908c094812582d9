# Release 1.6: the low-power base revision, a new layout of release 1.5's
# function with clock gates on idle registers, on release 1.1's outline and pins

LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
# Applied in this order to a copy of rtl/, tb/ and model/. The first four are
# release 1.5's, the fifth holds the power changes and the last four the bug
# fixes of releases 1.6.1 and 1.6.2.
LP_PATCHES := $(ECO2_PATCHES) lp/lp-rtl.patch $(BUGFIX_RTL_PATCH) $(BUGFIX_BENCH_PATCH) $(BUGFIX_FLUSH_RTL_PATCH) \
    $(BUGFIX_FLUSH_BENCH_PATCH)

# Patched tree
$(eval $(call content_sum,lp-src,$(ECO1_TREE_FILES) $(LP_PATCHES)))

$(LP_SRC)/.patched: $(SUMS)/lp-src.sum
	@rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	@cp -r rtl tb model $(LP_SRC)/
	@for patch in $(LP_PATCHES); do \
	    echo "lp: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_SRC) < $$patch \
	        || { echo "lp: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

lp-src: $(LP_SRC)/.patched

# Release 1.5's function with the bug fixes, which release 1.6's port trace and
# equivalence take as their reference
LP_BASE_SRC := $(LP_DIR)/base
LP_BASE_PATCHES := $(ECO2_PATCHES) $(BUGFIX_RTL_PATCH) $(BUGFIX_BENCH_PATCH) $(BUGFIX_FLUSH_RTL_PATCH) \
    $(BUGFIX_FLUSH_BENCH_PATCH)

$(eval $(call content_sum,lp-base-src,$(ECO1_TREE_FILES) $(LP_BASE_PATCHES)))

$(LP_BASE_SRC)/.patched: $(SUMS)/lp-base-src.sum
	@rm -rf $(LP_BASE_SRC)
	@mkdir -p $(LP_BASE_SRC)
	@cp -r rtl tb model $(LP_BASE_SRC)/
	@for patch in $(LP_BASE_PATCHES); do \
	    echo "lp-base: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_BASE_SRC) < $$patch \
	        || { echo "lp-base: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

lp-base-src: $(LP_BASE_SRC)/.patched

.PHONY: lp-src lp-base-src

# Synthesis of the patched RTL against 8.695 ns, run inside the tree so that
# its file lists name the patched sources
LP_SYNTH_EFFORT := high
LP_NETLIST := $(LP_DIR)/syn/ihp/nce_top.v
LP_SKY130_NETLIST := $(LP_DIR)/syn/sky130/nce_top.v

$(eval $(call content_sum,lp-synth-ihp,$(SUMS)/lp-src.sum $(SYNTH_SCRIPT) constraints/nce_func.sdc))
$(eval $(call content_sum,lp-synth-sky130,$(SUMS)/lp-src.sum $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc))
$(SUMS)/lp-synth-ihp.sum $(SUMS)/lp-synth-sky130.sum: $(SUMS)/lp-src.sum

# $(call lp_synth,KIT,SDC,OUT)
define lp_synth
	@mkdir -p $(3)
	cd $(LP_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=$(1) RTL=rtl OUT=$(CURDIR)/$(3) THREADS=$(THREADS) \
	    SDC=$(CURDIR)/$(2) EFFORT=$(LP_SYNTH_EFFORT) > $(CURDIR)/$(3)/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(3)/synth.log; exit 1; }
endef

$(LP_NETLIST): $(SUMS)/lp-synth-ihp.sum | $(LP_SRC)/.patched
	$(call lp_synth,ihp,constraints/nce_func.sdc,$(@D))

$(LP_SKY130_NETLIST): $(SUMS)/lp-synth-sky130.sum | $(LP_SRC)/.patched
	$(call lp_synth,sky130,constraints/nce_sky130_func.sdc,$(@D))

lp-synth: $(LP_NETLIST)
lp-synth-sky130: $(LP_SKY130_NETLIST)

.PHONY: lp-synth lp-synth-sky130

# Sign-off checks that need only the sources, and the early runs on the
# placed layout and the sky130 synthesized netlist, each in a folder of its own
LP_SIGNOFF_CORES ?= 12

lp-signoff-function: $(LP_SRC)/.patched
	signoff run signoff/nce_lp.toml --only lock,design,bench,coverage,mutants -j $(LP_SIGNOFF_CORES) \
	    --out $(LP_DIR)/signoff-function

lp-signoff-early: $(LP_DIR)/6_place.odb
	signoff run signoff/nce_lp.toml --early $(LP_DIR)/6_place.def -j $(LP_SIGNOFF_CORES) --out $(LP_DIR)/signoff-early

# CI places release 1.7 alone, so release 1.6's early run there reads the
# synthesized netlist
lp-signoff-early-synth: $(LP_NETLIST)
	signoff run signoff/nce_lp.toml --early $(LP_NETLIST) -j $(LP_SIGNOFF_CORES) --out $(LP_DIR)/signoff-early-synth

lp-signoff-sky130-function: $(LP_SRC)/.patched
	signoff run signoff/nce_sky130_lp.toml --only lock,design,bench -j $(LP_SIGNOFF_CORES) \
	    --out $(LP_DIR)/signoff-sky130-function

lp-signoff-sky130-early: $(LP_SKY130_NETLIST)
	signoff run signoff/nce_sky130_lp.toml --early $(LP_SKY130_NETLIST) -j $(LP_SIGNOFF_CORES) \
	    --out $(LP_DIR)/signoff-sky130-early

.PHONY: lp-signoff-function lp-signoff-early lp-signoff-early-synth lp-signoff-sky130-function lp-signoff-sky130-early

# Start floorplan, from release 1.1's final DEF: outline, rows, tracks, SRAM
# places, pins and their order, blockages and the strap plan
LP_START := $(LP_DIR)/start
$(eval $(call content_sum,lp-start,grade/start_floorplan.py $(SUMS)/eco1-final.sum))
$(SUMS)/lp-start.sum: $(SUMS)/eco1-final.sum

$(LP_START)/floorplan.def: $(SUMS)/lp-start.sum | $(ECO1_DIR)/final.odb
	@mkdir -p $(@D)
	python3 grade/start_floorplan.py $(ECO1_DIR)/final.def $@ $(LP_START)/straps.tcl

# Layout stages
# The flow's stage scripts run in release 1.6's own folder with its own
# settings. The floorplan is the grade's, which reads the start DEF. The tree
# stage places the spares through the settings' hooks, and a power recovery
# stage runs between detailed routing and the hold stage.
LP_SETTINGS := lp/settings.tcl
LP_SDC := constraints/nce_func.sdc
LP_SDC_SHIFT := constraints/nce_shift.sdc
LP_SUMS := $(LP_DIR)/sums
LP_SPARES_SCRIPTS := lp/spares_insert.tcl lp/spares_hold.tcl lp/spares_plan.py lp/spares_layout.py spares/layout.py \
    spares/plan.py spares/coverage.py

LP_ENV = FLOW_DIR=$(LP_DIR) FLOW_NETLIST=$(LP_NETLIST) FLOW_SETTINGS=$(LP_SETTINGS) \
    FLOW_SDC=$(LP_SDC) FLOW_SDC_SHIFT=$(LP_SDC_SHIFT) GRADE_START_DEF=$(LP_START)/floorplan.def

LP_COMMON := flow/load.tcl flow/settings.tcl $(LP_SETTINGS)
LP_TIMING := flow/scenes.tcl $(LP_SDC) $(LP_SDC_SHIFT) $(FLOW_LIBS_FAST)

lp_floorplan_SCRIPT := grade/floorplan.tcl
lp_scan_SCRIPT := flow/scan.tcl
lp_pdn_SCRIPT := flow/pdn.tcl
lp_stitch_SCRIPT := flow/stitch.tcl
lp_place_SCRIPT := flow/place.tcl
lp_cts_SCRIPT := flow/cts.tcl
lp_grt_SCRIPT := flow/grt.tcl
lp_drt_SCRIPT := flow/drt.tcl
lp_recover_SCRIPT := lp/recover.tcl
lp_hold_SCRIPT := flow/hold.tcl

# A stage's sum covers its own script, its inputs and the sum of the stage
# before it, and lives in release 1.6's folder.
lp_floorplan_INPUTS = $(lp_floorplan_SCRIPT) $(LP_COMMON) $(LP_NETLIST) $(LP_SDC) $(LP_START)/floorplan.def
lp_scan_INPUTS = $(LP_SUMS)/floorplan.sum $(lp_scan_SCRIPT) $(LP_COMMON)
lp_pdn_INPUTS = $(LP_SUMS)/scan.sum $(lp_pdn_SCRIPT) $(LP_COMMON) $(LP_START)/straps.tcl
lp_stitch_INPUTS = $(LP_SUMS)/pdn.sum $(lp_stitch_SCRIPT) $(LP_COMMON)
lp_place_INPUTS = $(LP_SUMS)/stitch.sum $(lp_place_SCRIPT) flow/report.tcl flow/endpoints.tcl $(LP_COMMON) $(LP_SDC)
lp_cts_INPUTS = $(LP_SUMS)/place.sum $(lp_cts_SCRIPT) $(LP_SPARES_SCRIPTS) $(LP_COMMON) $(LP_TIMING)
lp_grt_INPUTS = $(LP_SUMS)/cts.sum $(lp_grt_SCRIPT) $(LP_COMMON) $(LP_TIMING)
lp_drt_INPUTS = $(LP_SUMS)/grt.sum $(lp_drt_SCRIPT) $(LP_COMMON) $(LP_TIMING) $(FLOW_RCX)
lp_recover_INPUTS = $(LP_SUMS)/drt.sum $(lp_recover_SCRIPT) $(LP_COMMON) $(LP_TIMING) $(FLOW_RCX)
lp_hold_INPUTS = $(LP_SUMS)/recover.sum $(lp_hold_SCRIPT) $(LP_COMMON) $(LP_TIMING) $(DEF_REPAIR_INPUTS)
lp_gds_INPUTS = $(LP_SUMS)/hold.sum flow/gds.py

$(LP_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@cat $(lp_$*_INPUTS) | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LP_SUMS)/floorplan.sum: $(LP_NETLIST) $(LP_START)/floorplan.def
$(LP_SUMS)/scan.sum: $(LP_SUMS)/floorplan.sum
$(LP_SUMS)/pdn.sum: $(LP_SUMS)/scan.sum
$(LP_SUMS)/stitch.sum: $(LP_SUMS)/pdn.sum
$(LP_SUMS)/place.sum: $(LP_SUMS)/stitch.sum
$(LP_SUMS)/cts.sum: $(LP_SUMS)/place.sum
$(LP_SUMS)/grt.sum: $(LP_SUMS)/cts.sum
$(LP_SUMS)/drt.sum: $(LP_SUMS)/grt.sum
$(LP_SUMS)/recover.sum: $(LP_SUMS)/drt.sum
$(LP_SUMS)/hold.sum: $(LP_SUMS)/recover.sum
$(LP_SUMS)/gds.sum: $(LP_SUMS)/hold.sum

# $(call lp_stage,NAME)
define lp_stage
	@mkdir -p $(LP_DIR)/logs
	@echo "lp: $(1)"
	@$(LP_ENV) $(PNR_RUN) $(lp_$(1)_SCRIPT) > $(LP_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(LP_DIR)/logs/$(1).log; echo "lp: $(1) failed, see $(LP_DIR)/logs/$(1).log"; exit 1; }
endef

$(LP_DIR)/2_pins.odb: $(LP_SUMS)/floorplan.sum
	$(call lp_stage,floorplan)

$(LP_DIR)/3_scan.odb: $(LP_SUMS)/scan.sum | $(LP_DIR)/2_pins.odb
	$(call lp_stage,scan)

$(LP_DIR)/4_pdn.odb: $(LP_SUMS)/pdn.sum | $(LP_DIR)/3_scan.odb
	$(call lp_stage,pdn)

$(LP_DIR)/5_stitch.odb: $(LP_SUMS)/stitch.sum | $(LP_DIR)/4_pdn.odb
	$(call lp_stage,stitch)

$(LP_DIR)/6_place.odb: $(LP_SUMS)/place.sum | $(LP_DIR)/5_stitch.odb
	$(call lp_stage,place)

$(LP_DIR)/7_cts.odb: $(LP_SUMS)/cts.sum | $(LP_DIR)/6_place.odb
	$(call lp_stage,cts)

$(LP_DIR)/8_grt.odb: $(LP_SUMS)/grt.sum | $(LP_DIR)/7_cts.odb
	$(call lp_stage,grt)

$(LP_DIR)/9_route.odb: $(LP_SUMS)/drt.sum | $(LP_DIR)/8_grt.odb
	$(call lp_stage,drt)

$(LP_DIR)/9_recover.odb: $(LP_SUMS)/recover.sum | $(LP_DIR)/9_route.odb
	$(call lp_stage,recover)

$(LP_DIR)/final.odb: $(LP_SUMS)/hold.sum | $(LP_DIR)/9_recover.odb
	$(call lp_stage,hold)
	$(call def_repair,$(LP_DIR),$(LP_ENV))

$(LP_DIR)/final.gds: $(LP_SUMS)/gds.sum | $(LP_DIR)/final.odb
	@echo "lp: gds"
	@FLOW_DIR=$(LP_DIR) $(PYTHON_EXE) flow/gds.py > $(LP_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(LP_DIR)/logs/gds.log; echo "lp: gds failed, see $(LP_DIR)/logs/gds.log"; exit 1; }

$(LP_DIR)/final.v: $(LP_DIR)/final.odb
$(LP_DIR)/6_place.v: $(LP_DIR)/6_place.odb

lp-floorplan: $(LP_DIR)/2_pins.odb
lp-scan: $(LP_DIR)/3_scan.odb
lp-pdn: $(LP_DIR)/4_pdn.odb
lp-stitch: $(LP_DIR)/5_stitch.odb
lp-place: $(LP_DIR)/6_place.odb
lp-cts: $(LP_DIR)/7_cts.odb
lp-grt: $(LP_DIR)/8_grt.odb
lp-drt: $(LP_DIR)/9_route.odb
lp-recover: $(LP_DIR)/9_recover.odb
lp-layout: $(LP_DIR)/final.odb
lp-gds: $(LP_DIR)/final.gds

.PHONY: lp-floorplan lp-scan lp-pdn lp-stitch lp-place lp-cts lp-grt lp-drt lp-recover lp-layout lp-gds

# Checks of the placed layout, which CI runs: the floorplan and scan targets,
# and equivalence of the placed netlist with the patched RTL, scan held off
lp-floorplan-check-placed: $(LP_DIR)/6_place.odb
	FLOW_SETTINGS=$(LP_SETTINGS) FLOW_SDC=$(LP_SDC) FLOOR_DEF=$(LP_DIR)/3_scan.def PLACED_DEF=$(LP_DIR)/6_place.def FLOOR_OUTLINE=fixed \
	    openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

lp-equiv-placed: $(LP_DIR)/6_place.odb
	cd $(LP_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(CURDIR)/$(LP_DIR)/6_place.v \
	    STAGES=$(CURDIR)/$(LP_DIR)/syn/ihp/stages SCAN=1 OUT=$(CURDIR)/$(LP_DIR)/eq/placed

# Enable slack of every clock gate on the built tree and on the final wires
lp-gate-report: $(LP_DIR)/7_cts.odb
	@$(LP_ENV) GATE_STAGE=7_cts $(PNR_RUN) lp/gate_report.tcl > $(LP_DIR)/logs/gate_report.log 2>&1 \
	    || { tail -n 20 $(LP_DIR)/logs/gate_report.log; exit 1; }
	@cat $(LP_DIR)/reports/gates_7_cts.rpt

.PHONY: lp-floorplan-check-placed lp-equiv-placed lp-gate-report

# Placement by unit, as make picture draws release 1.0's; the README's picture
# is a copy of it
$(LP_DIR)/placement.png: $(LP_DIR)/final.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(LP_DIR)/final.def $@ > $(LP_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(LP_DIR)/logs/placement_picture.log; exit 1; }

lp-picture: $(LP_DIR)/placement.png

.PHONY: lp-picture
