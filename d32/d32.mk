# Release 1.3: the 32-die derivative of release 1.1, with 16 queue entries a die

D32_DIR := build/d32
D32_SRC := $(D32_DIR)/src
# Applied in this order to a copy of release 1.1's patched tree. The last four hold
# the bug fixes of releases 1.3.1 and 1.3.2.
D32_PATCHES := d32/d32-rtl.patch d32/d32-bench.patch $(BUGFIX_RTL_PATCH) $(BUGFIX_D32_BENCH_PATCH) $(BUGFIX_FLUSH_RTL_PATCH) \
    $(BUGFIX_FLUSH_D32_BENCH_PATCH)

# Patched tree
$(eval $(call content_sum,d32-src,$(SUMS)/eco1-src.sum $(D32_PATCHES)))
$(SUMS)/d32-src.sum: $(SUMS)/eco1-src.sum

$(D32_SRC)/.patched: $(SUMS)/d32-src.sum $(ECO1_SRC)/.patched
	@rm -rf $(D32_SRC)
	@mkdir -p $(D32_SRC)
	@cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(D32_SRC)/
	@for patch in $(D32_PATCHES); do \
	    echo "d32: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(D32_SRC) < $$patch \
	        || { echo "d32: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

d32-src: $(D32_SRC)/.patched

.PHONY: d32-src

# Synthesis
# Run inside the derivative's tree, so that its file lists name the patched
# sources. The synthesis script always sets NUM_DIES, so it is given the
# tree's own default of 32.
D32_NUM_DIES := 32
D32_SDC := constraints/nce_d32_func.sdc
D32_SDC_SHIFT := constraints/nce_d32_shift.sdc
D32_SKY130_SDC := constraints/nce_sky130_d32_func.sdc
D32_NETLIST := $(D32_DIR)/syn/ihp/nce_top.v
D32_SKY130_NETLIST := $(D32_DIR)/syn/sky130/nce_top.v

# The bench patch touches only tb/ and model/, so it is left out of these sums.
$(eval $(call content_sum,d32-synth-ihp,$(SUMS)/eco1-src.sum d32/d32-rtl.patch $(BUGFIX_RTL_PATCH) $(BUGFIX_FLUSH_RTL_PATCH) $(SYNTH_SCRIPT) $(D32_SDC)))
$(eval $(call content_sum,d32-synth-sky130,$(SUMS)/eco1-src.sum d32/d32-rtl.patch $(BUGFIX_RTL_PATCH) $(BUGFIX_FLUSH_RTL_PATCH) $(SYNTH_SCRIPT) $(D32_SKY130_SDC)))
$(SUMS)/d32-synth-ihp.sum $(SUMS)/d32-synth-sky130.sum: $(SUMS)/eco1-src.sum

# $(call d32_synth,KIT,SDC,OUT)
define d32_synth
	@mkdir -p $(3)
	cd $(D32_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=$(1) NUM_DIES=$(D32_NUM_DIES) RTL=rtl THREADS=$(THREADS) \
	    OUT=$(CURDIR)/$(3) SDC=$(CURDIR)/$(2) > $(CURDIR)/$(3)/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(3)/synth.log; exit 1; }
	@cat $(3)/classes.txt
endef

$(D32_NETLIST): $(SUMS)/d32-synth-ihp.sum | $(D32_SRC)/.patched
	$(call d32_synth,ihp,$(D32_SDC),$(@D))

$(D32_SKY130_NETLIST): $(SUMS)/d32-synth-sky130.sum | $(D32_SRC)/.patched
	$(call d32_synth,sky130,$(D32_SKY130_SDC),$(@D))

d32-synth: $(D32_NETLIST)
d32-synth-sky130: $(D32_SKY130_NETLIST)

.PHONY: d32-synth d32-synth-sky130

# Layout
# The flow's stage scripts run in the derivative's own folder with its own
# settings, netlist and constraints. The scan stage also sets the placement
# guides, before the grid and the first placement. The layout times the
# cells with the same Liberty copies as sign-off (see slow_PATHS_LIBS).
D32_SETTINGS := d32/settings.tcl
D32_SUMS := $(D32_DIR)/sums
D32_LIBS = $(slow_PATHS_LIBS)
D32_LIBS_FAST = $(fast_PATHS_LIBS)
D32_LIBS_TYP = $(typ_PATHS_LIBS)

D32_ENV = FLOW_DIR=$(D32_DIR) FLOW_NETLIST=$(D32_NETLIST) FLOW_SETTINGS=$(D32_SETTINGS) \
    FLOW_SDC=$(D32_SDC) FLOW_SDC_SHIFT=$(D32_SDC_SHIFT) FLOW_LIBS="$(D32_LIBS)" \
    FLOW_LIBS_FAST="$(D32_LIBS_FAST)" FLOW_LIBS_TYP="$(D32_LIBS_TYP)"

D32_COMMON := flow/load.tcl flow/settings.tcl $(D32_SETTINGS)
D32_TIMING := flow/scenes.tcl $(D32_SDC) $(D32_SDC_SHIFT) $(D32_LIBS_FAST)

# A stage's sum covers its scripts, its inputs and the sum of the stage
# before it, as in the layout flow, and lives in the derivative's folder.
d32_floorplan_INPUTS = flow/floorplan.tcl $(D32_COMMON) $(D32_NETLIST) $(D32_SDC)
d32_pins_INPUTS = $(D32_SUMS)/floorplan.sum flow/pins.tcl $(D32_COMMON)
d32_scan_INPUTS = $(D32_SUMS)/pins.sum flow/scan.tcl d32/guide.tcl $(D32_COMMON)
d32_pdn_INPUTS = $(D32_SUMS)/scan.sum flow/pdn.tcl $(D32_COMMON)
d32_stitch_INPUTS = $(D32_SUMS)/pdn.sum flow/stitch.tcl $(D32_COMMON)
d32_place_INPUTS = $(D32_SUMS)/stitch.sum flow/place.tcl flow/report.tcl flow/endpoints.tcl $(D32_COMMON) $(D32_SDC)
d32_cts_INPUTS = $(D32_SUMS)/place.sum flow/cts.tcl $(D32_COMMON) $(D32_TIMING)
d32_grt_INPUTS = $(D32_SUMS)/cts.sum flow/grt.tcl $(D32_COMMON) $(D32_TIMING)
d32_drt_INPUTS = $(D32_SUMS)/grt.sum flow/drt.tcl $(D32_COMMON) $(D32_TIMING) $(FLOW_RCX)
d32_hold_INPUTS = $(D32_SUMS)/drt.sum flow/hold.tcl $(D32_COMMON) $(D32_TIMING) $(DEF_REPAIR_INPUTS)
d32_gds_INPUTS = $(D32_SUMS)/hold.sum flow/gds.py $(FLOW_GDS) $(FLOW_LYT)

$(D32_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(d32_$*_INPUTS); echo "$(FLOW_LEFS) $(D32_LIBS) $(FLOW_RC)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(D32_SUMS)/floorplan.sum: $(D32_NETLIST)
$(D32_SUMS)/pins.sum: $(D32_SUMS)/floorplan.sum
$(D32_SUMS)/scan.sum: $(D32_SUMS)/pins.sum
$(D32_SUMS)/pdn.sum: $(D32_SUMS)/scan.sum
$(D32_SUMS)/stitch.sum: $(D32_SUMS)/pdn.sum
$(D32_SUMS)/place.sum: $(D32_SUMS)/stitch.sum
$(D32_SUMS)/cts.sum: $(D32_SUMS)/place.sum
$(D32_SUMS)/grt.sum: $(D32_SUMS)/cts.sum
$(D32_SUMS)/drt.sum: $(D32_SUMS)/grt.sum
$(D32_SUMS)/hold.sum: $(D32_SUMS)/drt.sum
$(D32_SUMS)/gds.sum: $(D32_SUMS)/hold.sum

# $(call d32_stage,NAME,SCRIPT[,VARIABLE=VALUE ...])
define d32_stage
	@mkdir -p $(D32_DIR)/logs
	@echo "d32: $(1)"
	@$(D32_ENV) $(3) $(PNR_RUN) $(2) > $(D32_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(D32_DIR)/logs/$(1).log; echo "d32: $(1) failed, see $(D32_DIR)/logs/$(1).log"; exit 1; }
endef

$(D32_DIR)/1_floorplan.odb: $(D32_SUMS)/floorplan.sum
	$(call d32_stage,floorplan,flow/floorplan.tcl)
	@grep '^FLOORPLAN' $(D32_DIR)/logs/floorplan.log

$(D32_DIR)/2_pins.odb: $(D32_SUMS)/pins.sum | $(D32_DIR)/1_floorplan.odb
	$(call d32_stage,pins,flow/pins.tcl)

$(D32_DIR)/3_scan.odb: $(D32_SUMS)/scan.sum | $(D32_DIR)/2_pins.odb
	$(call d32_stage,scan,flow/scan.tcl)
	$(call d32_stage,guide,d32/guide.tcl)
	@grep '^GUIDE' $(D32_DIR)/logs/guide.log

$(D32_DIR)/4_pdn.odb: $(D32_SUMS)/pdn.sum | $(D32_DIR)/3_scan.odb
	$(call d32_stage,pdn,flow/pdn.tcl)

$(D32_DIR)/5_stitch.odb: $(D32_SUMS)/stitch.sum | $(D32_DIR)/4_pdn.odb
	$(call d32_stage,stitch,flow/stitch.tcl)

$(D32_DIR)/6_place.odb: $(D32_SUMS)/place.sum | $(D32_DIR)/5_stitch.odb
	$(call d32_stage,place,flow/place.tcl)
	$(call d32_stage,watch_place,d32/paths.tcl,D32_STAGE=6_place)
	@sed -n '1,18p' $(D32_DIR)/reports/watch_6_place.rpt

$(D32_DIR)/7_cts.odb: $(D32_SUMS)/cts.sum | $(D32_DIR)/6_place.odb
	$(call d32_stage,cts,flow/cts.tcl)

$(D32_DIR)/8_grt.odb: $(D32_SUMS)/grt.sum | $(D32_DIR)/7_cts.odb
	$(call d32_stage,grt,flow/grt.tcl)
	$(call d32_stage,watch_grt,d32/paths.tcl,D32_STAGE=8_grt)
	@sed -n '1,18p' $(D32_DIR)/reports/watch_8_grt.rpt

$(D32_DIR)/9_route.odb: $(D32_SUMS)/drt.sum | $(D32_DIR)/8_grt.odb
	$(call d32_stage,drt,flow/drt.tcl)

$(D32_DIR)/final.odb: $(D32_SUMS)/hold.sum | $(D32_DIR)/9_route.odb
	$(call d32_stage,hold,flow/hold.tcl)
	$(call def_repair,$(D32_DIR),$(D32_ENV))
	$(call d32_stage,watch_final,d32/paths.tcl,D32_STAGE=final)
	@sed -n '1,18p' $(D32_DIR)/reports/watch_final.rpt

$(D32_DIR)/final.gds: $(D32_SUMS)/gds.sum | $(D32_DIR)/final.odb
	@echo "d32: gds"
	@FLOW_DIR=$(D32_DIR) $(PYTHON_EXE) flow/gds.py > $(D32_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(D32_DIR)/logs/gds.log; echo "d32: gds failed, see $(D32_DIR)/logs/gds.log"; exit 1; }

$(D32_DIR)/final.v $(D32_DIR)/final.def: $(D32_DIR)/final.odb
$(D32_DIR)/6_place.v $(D32_DIR)/6_place.def: $(D32_DIR)/6_place.odb

d32-floorplan: $(D32_DIR)/1_floorplan.odb
d32-pins: $(D32_DIR)/2_pins.odb
d32-scan: $(D32_DIR)/3_scan.odb
d32-pdn: $(D32_DIR)/4_pdn.odb
d32-stitch: $(D32_DIR)/5_stitch.odb
d32-place: $(D32_DIR)/6_place.odb
d32-cts: $(D32_DIR)/7_cts.odb
d32-grt: $(D32_DIR)/8_grt.odb
d32-drt: $(D32_DIR)/9_route.odb
d32-layout: $(D32_DIR)/final.odb
d32-gds: $(D32_DIR)/final.gds

.PHONY: d32-floorplan d32-pins d32-scan d32-pdn d32-stitch d32-place d32-cts d32-grt d32-drt d32-layout d32-gds

# The flow's final report on the derivative's database, which fails on any
# fault it lists
d32-final-report: $(D32_DIR)/final.odb
	@$(D32_ENV) $(PNR_RUN) flow/final_report.tcl > $(D32_DIR)/logs/final_report.log 2>&1 \
	    || { tail -n 20 $(D32_DIR)/logs/final_report.log; exit 1; }
	@sed -n '1,40p' $(D32_DIR)/reports/final.rpt

.PHONY: d32-final-report

# Equivalence of the placed and the final netlist with the derivative's RTL,
# scan held off, run inside the derivative's tree
# $(call d32_equiv,NETLIST,OUT)
define d32_equiv
	cd $(D32_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp NUM_DIES=$(D32_NUM_DIES) RTL=rtl THREADS=$(THREADS) \
	    NETLIST=$(CURDIR)/$(1) STAGES=$(CURDIR)/$(D32_DIR)/syn/ihp/stages SCAN=1 OUT=$(CURDIR)/$(2)
endef

d32-equiv: $(D32_DIR)/6_place.odb $(D32_DIR)/final.odb
	$(call d32_equiv,$(D32_DIR)/6_place.v,$(D32_DIR)/eq/placed)
	$(call d32_equiv,$(D32_DIR)/final.v,$(D32_DIR)/eq/final)

.PHONY: d32-equiv

# Sign-off checks that need only the sources, the early runs on the
# synthesized netlists, and the slack of the routed layout on sign-off's
# wires, each in a folder of its own
D32_SIGNOFF_CORES ?= 8

d32-signoff-function: $(D32_SRC)/.patched
	signoff run signoff/nce_d32.toml --only lock,design,bench -j $(D32_SIGNOFF_CORES) \
	    --out $(D32_DIR)/signoff-function

d32-signoff-early: $(D32_NETLIST)
	signoff run signoff/nce_d32.toml --early $(D32_NETLIST) -j $(D32_SIGNOFF_CORES) \
	    --out $(D32_DIR)/signoff-early

d32-sky130-signoff-function: $(D32_SRC)/.patched
	signoff run signoff/nce_sky130_d32.toml --only lock,design,bench -j $(D32_SIGNOFF_CORES) \
	    --out $(D32_DIR)/signoff-sky130-function

d32-sky130-signoff-early: $(D32_SKY130_NETLIST)
	signoff run signoff/nce_sky130_d32.toml --early $(D32_SKY130_NETLIST) -j $(D32_SIGNOFF_CORES) \
	    --out $(D32_DIR)/signoff-sky130-early

d32-signoff-slack: $(D32_DIR)/final.gds
	signoff run signoff/nce_d32.toml --only slack,electrical -j $(D32_SIGNOFF_CORES) \
	    --out $(D32_DIR)/signoff-slack

.PHONY: d32-signoff-function d32-signoff-early d32-sky130-signoff-function d32-sky130-signoff-early \
    d32-signoff-slack

# Worst paths of each mode and corner on sign-off's extracted wires, with
# the read paths of all six SRAMs, and the gap between the flow's view and
# sign-off's, with the grade's scripts
D32_PARASITICS ?= $(D32_DIR)/signoff-slack/parasitics

# $(call d32_paths_session,MODE,CORNER)
define d32_paths_session
	@$(D32_ENV) PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$($(2)_PATHS_LIBS)" \
	    PATHS_SPEF=$(D32_PARASITICS)/$(notdir $($(2)_PATHS_SPEF)) \
	    $(PNR_RUN) grade/paths.tcl > $(D32_DIR)/logs/paths_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(D32_DIR)/logs/paths_$(1)_$(2).log; exit 1; }
	@cat $(D32_DIR)/reports/paths_$(1)_$(2).rpt
	@echo
endef

d32-paths: $(D32_DIR)/final.odb
	@mkdir -p $(D32_DIR)/logs
	$(call d32_paths_session,func,slow)
	$(call d32_paths_session,func,typ)
	$(call d32_paths_session,func,fast)
	$(call d32_paths_session,shift,slow)
	$(call d32_paths_session,shift,fast)

# The flow's routed view takes sign-off's slow-corner capacitance factor
# (wire_capacitance_scale), and gap.rpt holds what is left. The estimates
# before routing have no such factor, so gap_nominal.rpt compares the
# nominal extraction, the view that the repairs' margin must cover.
# $(call d32_gap_view,VIEW,VARIABLES)
define d32_gap_view
	@$(D32_ENV) GAP_VIEW=$(1) $(2) $(PNR_RUN) grade/gap.tcl > $(D32_DIR)/logs/gap_$(1).log 2>&1 \
	    || { tail -n 20 $(D32_DIR)/logs/gap_$(1).log; exit 1; }
endef

d32-gap: $(D32_DIR)/final.odb
	$(call d32_gap_view,flow,GAP_LIBS="$(D32_LIBS)")
	$(call d32_gap_view,flow_scaled,GAP_LIBS="$(D32_LIBS)")
	$(call d32_gap_view,signoff,GAP_LIBS="$(slow_PATHS_LIBS)" GAP_SPEF=$(D32_PARASITICS)/$(notdir $(slow_PATHS_SPEF)))
	python3 grade/gap.py $(D32_DIR)/reports/gap_flow_scaled.tsv $(D32_DIR)/reports/gap_signoff.tsv $(D32_DIR)/reports/gap.rpt
	python3 grade/gap.py $(D32_DIR)/reports/gap_flow.tsv $(D32_DIR)/reports/gap_signoff.tsv \
	    $(D32_DIR)/reports/gap_nominal.rpt

.PHONY: d32-paths d32-gap

# Placement by unit, as make picture draws release 1.0's
$(D32_DIR)/placement.png: $(D32_DIR)/final.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(D32_DIR)/final.def $@ > $(D32_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(D32_DIR)/logs/placement_picture.log; exit 1; }

# The routed layout, straps and fill left out
$(D32_DIR)/layout.png: $(D32_DIR)/final.odb flow/picture.tcl
	FLOW_DIR=$(D32_DIR) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	    > $(D32_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(D32_DIR)/logs/picture.log; exit 1; }

d32-picture: $(D32_DIR)/placement.png
d32-picture-routed: $(D32_DIR)/layout.png

.PHONY: d32-picture d32-picture-routed

# Floorplan and scan targets on the derivative's outline, utilization and
# queue master
D32_FLOOR_ENV = $(D32_ENV) FLOOR_QUEUE_MASTER=RM_IHPSG13_2P_512x32_c2_bm_bist \
    FLOOR_DEF=$(D32_DIR)/3_scan.def PLACED_DEF=$(D32_DIR)/6_place.def

d32-floorplan-check: $(D32_DIR)/6_place.odb
	@mkdir -p $(D32_DIR)/logs
	@rc=0; $(D32_FLOOR_ENV) openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
	    > $(D32_DIR)/logs/floorplan_check.log 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(D32_DIR)/logs/floorplan_check.log; exit $$rc

# The same check on a settings file with the descriptor queue turned and the
# PHY pins on the south edge must fail, and name both misses.
d32-floorplan-check-case: $(D32_DIR)/6_place.odb
	@mkdir -p $(D32_DIR)/logs
	@if $(D32_FLOOR_ENV) FLOW_SETTINGS=tests/cases/d32_floorplan_bad_settings.tcl openroad -exit -no_splash -threads 1 \
	    scripts/check_floorplan.tcl > $(D32_DIR)/logs/floorplan_check_case.log 2>&1; \
	then echo "floorplan check passed a bad settings file"; exit 1; fi
	@grep "^MISS" $(D32_DIR)/logs/floorplan_check_case.log
	@grep -q "^MISS settings: descriptor_queue turned R0" $(D32_DIR)/logs/floorplan_check_case.log
	@grep -q "^MISS settings: phy_\* on the south edge" $(D32_DIR)/logs/floorplan_check_case.log
	@echo "floorplan check failed the bad settings file, as it must"

# Feed points of sign-off's IR-drop analysis: the chip's TopMetal2 stripes,
# 160 um apart, over the derivative's straps. The file is committed.
d32-feeds: $(D32_DIR)/final.odb
	python3 scripts/feeds.py $(D32_DIR)/final.def 160 signoff/nce_d32_feeds.toml d32-feeds

.PHONY: d32-floorplan-check d32-floorplan-check-case d32-feeds
