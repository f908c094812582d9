# Release 1.7: a smaller derivative of release 1.6, with the descriptor queue
# in one single-port macro and the outline sized anew from its synthesis

Q1P_DIR := build/q1p
Q1P_SRC := $(Q1P_DIR)/src
# Applied in this order to a copy of rtl/, tb/ and model/: release 1.6's five,
# then the single-port queue
Q1P_PATCHES := $(LP_PATCHES) q1p/q1p-rtl.patch

# Patched tree
$(eval $(call content_sum,q1p-src,$(ECO1_TREE_FILES) $(Q1P_PATCHES)))

$(Q1P_SRC)/.patched: $(SUMS)/q1p-src.sum
	@rm -rf $(Q1P_SRC)
	@mkdir -p $(Q1P_SRC)
	@cp -r rtl tb model $(Q1P_SRC)/
	@for patch in $(Q1P_PATCHES); do \
	    echo "q1p: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(Q1P_SRC) < $$patch \
	        || { echo "q1p: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

q1p-src: $(Q1P_SRC)/.patched

.PHONY: q1p-src

# Synthesis of the patched RTL against 8.695 ns, as release 1.6's
Q1P_NETLIST := $(Q1P_DIR)/syn/ihp/nce_top.v
Q1P_SKY130_NETLIST := $(Q1P_DIR)/syn/sky130/nce_top.v

$(eval $(call content_sum,q1p-synth-ihp,$(SUMS)/q1p-src.sum $(SYNTH_SCRIPT) constraints/nce_func.sdc))
$(eval $(call content_sum,q1p-synth-sky130,$(SUMS)/q1p-src.sum $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc))
$(SUMS)/q1p-synth-ihp.sum $(SUMS)/q1p-synth-sky130.sum: $(SUMS)/q1p-src.sum

# $(call q1p_synth,KIT,SDC,OUT[,KEY=VALUE ...])
define q1p_synth
	@mkdir -p $(3)
	cd $(Q1P_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=$(1) RTL=rtl OUT=$(CURDIR)/$(3) THREADS=$(THREADS) \
	    SDC=$(CURDIR)/$(2) EFFORT=$(LP_SYNTH_EFFORT) $(4) > $(CURDIR)/$(3)/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(3)/synth.log; exit 1; }
endef

$(Q1P_NETLIST): $(SUMS)/q1p-synth-ihp.sum | $(Q1P_SRC)/.patched
	$(call q1p_synth,ihp,constraints/nce_func.sdc,$(@D),MACROS="$(IHP_Q1P_SRAMS)" MACRO_COUNT=5)

$(Q1P_SKY130_NETLIST): $(SUMS)/q1p-synth-sky130.sum | $(Q1P_SRC)/.patched
	$(call q1p_synth,sky130,constraints/nce_sky130_func.sdc,$(@D))

q1p-synth: $(Q1P_NETLIST)
q1p-synth-sky130: $(Q1P_SKY130_NETLIST)

.PHONY: q1p-synth q1p-synth-sky130

# Sign-off checks that need only the sources, and the early runs on the
# placed layout and the sky130 synthesized netlist, each in a folder of its own
Q1P_SIGNOFF_CORES ?= 12

q1p-signoff-function: $(Q1P_SRC)/.patched
	signoff run signoff/nce_q1p.toml --only lock,design,bench,coverage,mutants -j $(Q1P_SIGNOFF_CORES) \
	    --out $(Q1P_DIR)/signoff-function

q1p-signoff-early: $(Q1P_DIR)/6_place.odb
	signoff run signoff/nce_q1p.toml --early $(Q1P_DIR)/6_place.def -j $(Q1P_SIGNOFF_CORES) --out $(Q1P_DIR)/signoff-early

q1p-signoff-sky130-function: $(Q1P_SRC)/.patched
	signoff run signoff/nce_sky130_q1p.toml --only lock,design,bench -j $(Q1P_SIGNOFF_CORES) \
	    --out $(Q1P_DIR)/signoff-sky130-function

q1p-signoff-sky130-early: $(Q1P_SKY130_NETLIST)
	signoff run signoff/nce_sky130_q1p.toml --early $(Q1P_SKY130_NETLIST) -j $(Q1P_SIGNOFF_CORES) \
	    --out $(Q1P_DIR)/signoff-sky130-early

.PHONY: q1p-signoff-function q1p-signoff-early q1p-signoff-sky130-function q1p-signoff-sky130-early

# Layout stages
# The flow's stage scripts run in release 1.7's own folder with its own
# settings and kit views. The floorplan and pin stages are release 1.0's,
# which size the outline from the synthesis. The tree stage places the spares
# through the settings' hooks.
Q1P_SETTINGS := q1p/settings.tcl
Q1P_SDC := constraints/nce_func.sdc
Q1P_SDC_SHIFT := constraints/nce_shift.sdc
Q1P_SUMS := $(Q1P_DIR)/sums
Q1P_SPARES_SCRIPTS := $(LP_SPARES_SCRIPTS)

Q1P_ENV = FLOW_DIR=$(Q1P_DIR) FLOW_NETLIST=$(Q1P_NETLIST) FLOW_SETTINGS=$(Q1P_SETTINGS) \
    FLOW_SDC=$(Q1P_SDC) FLOW_SDC_SHIFT=$(Q1P_SDC_SHIFT) FLOW_LEFS="$(IHP_Q1P_LEF)" \
    FLOW_LIBS="$(IHP_Q1P_LIB_SLOW)" FLOW_LIBS_FAST="$(IHP_Q1P_LIB_FAST)" FLOW_LIBS_TYP="$(IHP_Q1P_LIB_TYP)" \
    FLOW_GDS="$(IHP_Q1P_GDS)"

Q1P_COMMON := flow/load.tcl flow/settings.tcl lp/settings.tcl $(Q1P_SETTINGS)
Q1P_TIMING := flow/scenes.tcl $(Q1P_SDC) $(Q1P_SDC_SHIFT) $(IHP_Q1P_LIB_FAST)

q1p_floorplan_SCRIPT := flow/floorplan.tcl
q1p_pins_SCRIPT := flow/pins.tcl
q1p_scan_SCRIPT := flow/scan.tcl
q1p_pdn_SCRIPT := flow/pdn.tcl
q1p_stitch_SCRIPT := flow/stitch.tcl
q1p_place_SCRIPT := flow/place.tcl
q1p_cts_SCRIPT := flow/cts.tcl
q1p_grt_SCRIPT := flow/grt.tcl
q1p_drt_SCRIPT := flow/drt.tcl
q1p_hold_SCRIPT := flow/hold.tcl

# A stage's sum covers its own script, its inputs and the sum of the stage
# before it, and lives in release 1.7's folder.
q1p_floorplan_INPUTS = $(q1p_floorplan_SCRIPT) $(Q1P_COMMON) $(Q1P_NETLIST) $(Q1P_SDC)
q1p_pins_INPUTS = $(Q1P_SUMS)/floorplan.sum $(q1p_pins_SCRIPT) $(Q1P_COMMON)
q1p_scan_INPUTS = $(Q1P_SUMS)/pins.sum $(q1p_scan_SCRIPT) $(Q1P_COMMON)
q1p_pdn_INPUTS = $(Q1P_SUMS)/scan.sum $(q1p_pdn_SCRIPT) $(Q1P_COMMON)
q1p_stitch_INPUTS = $(Q1P_SUMS)/pdn.sum $(q1p_stitch_SCRIPT) $(Q1P_COMMON)
q1p_place_INPUTS = $(Q1P_SUMS)/stitch.sum $(q1p_place_SCRIPT) flow/report.tcl flow/endpoints.tcl $(Q1P_COMMON) $(Q1P_SDC)
q1p_cts_INPUTS = $(Q1P_SUMS)/place.sum $(q1p_cts_SCRIPT) $(Q1P_SPARES_SCRIPTS) $(Q1P_COMMON) $(Q1P_TIMING)
q1p_grt_INPUTS = $(Q1P_SUMS)/cts.sum $(q1p_grt_SCRIPT) $(Q1P_COMMON) $(Q1P_TIMING)
q1p_drt_INPUTS = $(Q1P_SUMS)/grt.sum $(q1p_drt_SCRIPT) $(Q1P_COMMON) $(Q1P_TIMING) $(FLOW_RCX)
q1p_hold_INPUTS = $(Q1P_SUMS)/drt.sum $(q1p_hold_SCRIPT) $(Q1P_COMMON) $(Q1P_TIMING) $(DEF_REPAIR_INPUTS)
q1p_gds_INPUTS = $(Q1P_SUMS)/hold.sum flow/gds.py

$(Q1P_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(q1p_$*_INPUTS); echo "$(IHP_Q1P_LEF) $(IHP_Q1P_LIB_SLOW)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(Q1P_SUMS)/floorplan.sum: $(Q1P_NETLIST)
$(Q1P_SUMS)/pins.sum: $(Q1P_SUMS)/floorplan.sum
$(Q1P_SUMS)/scan.sum: $(Q1P_SUMS)/pins.sum
$(Q1P_SUMS)/pdn.sum: $(Q1P_SUMS)/scan.sum
$(Q1P_SUMS)/stitch.sum: $(Q1P_SUMS)/pdn.sum
$(Q1P_SUMS)/place.sum: $(Q1P_SUMS)/stitch.sum
$(Q1P_SUMS)/cts.sum: $(Q1P_SUMS)/place.sum
$(Q1P_SUMS)/grt.sum: $(Q1P_SUMS)/cts.sum
$(Q1P_SUMS)/drt.sum: $(Q1P_SUMS)/grt.sum
$(Q1P_SUMS)/hold.sum: $(Q1P_SUMS)/drt.sum
$(Q1P_SUMS)/gds.sum: $(Q1P_SUMS)/hold.sum

# $(call q1p_stage,NAME)
define q1p_stage
	@mkdir -p $(Q1P_DIR)/logs
	@echo "q1p: $(1)"
	@$(Q1P_ENV) $(PNR_RUN) $(q1p_$(1)_SCRIPT) > $(Q1P_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(Q1P_DIR)/logs/$(1).log; echo "q1p: $(1) failed, see $(Q1P_DIR)/logs/$(1).log"; exit 1; }
endef

$(Q1P_DIR)/1_floorplan.odb: $(Q1P_SUMS)/floorplan.sum
	$(call q1p_stage,floorplan)
	@grep '^FLOORPLAN' $(Q1P_DIR)/logs/floorplan.log

$(Q1P_DIR)/2_pins.odb: $(Q1P_SUMS)/pins.sum | $(Q1P_DIR)/1_floorplan.odb
	$(call q1p_stage,pins)

$(Q1P_DIR)/3_scan.odb: $(Q1P_SUMS)/scan.sum | $(Q1P_DIR)/2_pins.odb
	$(call q1p_stage,scan)

$(Q1P_DIR)/4_pdn.odb: $(Q1P_SUMS)/pdn.sum | $(Q1P_DIR)/3_scan.odb
	$(call q1p_stage,pdn)

$(Q1P_DIR)/5_stitch.odb: $(Q1P_SUMS)/stitch.sum | $(Q1P_DIR)/4_pdn.odb
	$(call q1p_stage,stitch)

$(Q1P_DIR)/6_place.odb: $(Q1P_SUMS)/place.sum | $(Q1P_DIR)/5_stitch.odb
	$(call q1p_stage,place)

$(Q1P_DIR)/7_cts.odb: $(Q1P_SUMS)/cts.sum | $(Q1P_DIR)/6_place.odb
	$(call q1p_stage,cts)

$(Q1P_DIR)/8_grt.odb: $(Q1P_SUMS)/grt.sum | $(Q1P_DIR)/7_cts.odb
	$(call q1p_stage,grt)

$(Q1P_DIR)/9_route.odb: $(Q1P_SUMS)/drt.sum | $(Q1P_DIR)/8_grt.odb
	$(call q1p_stage,drt)

$(Q1P_DIR)/final.odb: $(Q1P_SUMS)/hold.sum | $(Q1P_DIR)/9_route.odb
	$(call q1p_stage,hold)
	$(call def_repair,$(Q1P_DIR),$(Q1P_ENV))

$(Q1P_DIR)/final.gds: $(Q1P_SUMS)/gds.sum | $(Q1P_DIR)/final.odb
	@echo "q1p: gds"
	@$(Q1P_ENV) $(PYTHON_EXE) flow/gds.py > $(Q1P_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(Q1P_DIR)/logs/gds.log; echo "q1p: gds failed, see $(Q1P_DIR)/logs/gds.log"; exit 1; }

$(Q1P_DIR)/final.v: $(Q1P_DIR)/final.odb
$(Q1P_DIR)/6_place.v: $(Q1P_DIR)/6_place.odb

q1p-floorplan: $(Q1P_DIR)/1_floorplan.odb
q1p-pins: $(Q1P_DIR)/2_pins.odb
q1p-scan: $(Q1P_DIR)/3_scan.odb
q1p-pdn: $(Q1P_DIR)/4_pdn.odb
q1p-stitch: $(Q1P_DIR)/5_stitch.odb
q1p-place: $(Q1P_DIR)/6_place.odb
q1p-cts: $(Q1P_DIR)/7_cts.odb
q1p-grt: $(Q1P_DIR)/8_grt.odb
q1p-drt: $(Q1P_DIR)/9_route.odb
q1p-layout: $(Q1P_DIR)/final.odb
q1p-gds: $(Q1P_DIR)/final.gds

.PHONY: q1p-floorplan q1p-pins q1p-scan q1p-pdn q1p-stitch q1p-place q1p-cts q1p-grt q1p-drt q1p-layout q1p-gds

# Placement by unit; the release document's picture is a copy of it
$(Q1P_DIR)/placement.png: $(Q1P_DIR)/final.odb flow/placement_picture.py
	$(Q1P_ENV) $(PYTHON_EXE) flow/placement_picture.py $(Q1P_DIR)/final.def $@ > $(Q1P_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(Q1P_DIR)/logs/placement_picture.log; exit 1; }

q1p-picture: $(Q1P_DIR)/placement.png

.PHONY: q1p-picture

# Feed points of the static IR-drop analysis, where the chip's TopMetal2
# stripes every 160 um cross the block's straps on the new outline
q1p-feeds: $(Q1P_DIR)/final.odb
	python3 scripts/feeds.py $(Q1P_DIR)/final.def 160 signoff/nce_q1p_feeds.toml q1p-feeds

.PHONY: q1p-feeds

# Worst paths of each mode and corner on sign-off's extracted wires, with the
# queue's port and the staging macros, and the gap between the flow's view of
# setup and sign-off's on the same endpoints
Q1P_PARASITICS ?= build/signoff/nce_q1p/parasitics
Q1P_SIGNOFF_LIBS_SLOW = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out $(IHP_CELL_LIB_SLOW),$(IHP_Q1P_LIB_SLOW))
Q1P_SIGNOFF_LIBS_TYP = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(filter-out $(IHP_CELL_LIB_TYP),$(IHP_Q1P_LIB_TYP))
Q1P_SIGNOFF_LIBS_FAST = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out $(IHP_CELL_LIB_FAST),$(IHP_Q1P_LIB_FAST))

# $(call q1p_paths_session,MODE,CORNER,LIBS)
define q1p_paths_session
	@$(Q1P_ENV) PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$(3)" \
	    PATHS_SPEF=$(Q1P_PARASITICS)/$(notdir $($(2)_PATHS_SPEF)) \
	    $(PNR_RUN) q1p/paths.tcl > $(Q1P_DIR)/logs/paths_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(Q1P_DIR)/logs/paths_$(1)_$(2).log; exit 1; }
	@cat $(Q1P_DIR)/reports/paths_$(1)_$(2).rpt
	@echo
endef

q1p-paths: $(Q1P_DIR)/final.odb
	@mkdir -p $(Q1P_DIR)/logs
	$(call q1p_paths_session,func,slow,$(Q1P_SIGNOFF_LIBS_SLOW))
	$(call q1p_paths_session,func,typ,$(Q1P_SIGNOFF_LIBS_TYP))
	$(call q1p_paths_session,func,fast,$(Q1P_SIGNOFF_LIBS_FAST))
	$(call q1p_paths_session,shift,slow,$(Q1P_SIGNOFF_LIBS_SLOW))
	$(call q1p_paths_session,shift,fast,$(Q1P_SIGNOFF_LIBS_FAST))

# $(call q1p_gap_view,VIEW,VARIABLES)
define q1p_gap_view
	@$(Q1P_ENV) GAP_VIEW=$(1) $(2) $(PNR_RUN) grade/gap.tcl > $(Q1P_DIR)/logs/gap_$(1).log 2>&1 \
	    || { tail -n 20 $(Q1P_DIR)/logs/gap_$(1).log; exit 1; }
endef

# The flow's routed view takes sign-off's capacitance factors, so gap.rpt
# holds what the repair margin must cover; gap_nominal.rpt shows the rules'
# own values, as release 1.6's flow timed them.
q1p-gap: $(Q1P_DIR)/final.odb
	$(call q1p_gap_view,flow,GAP_LIBS="$(IHP_Q1P_LIB_SLOW)")
	$(call q1p_gap_view,flow_scaled,GAP_LIBS="$(IHP_Q1P_LIB_SLOW)")
	$(call q1p_gap_view,signoff,GAP_LIBS="$(Q1P_SIGNOFF_LIBS_SLOW)" GAP_SPEF=$(Q1P_PARASITICS)/$(notdir $(slow_PATHS_SPEF)))
	python3 grade/gap.py $(Q1P_DIR)/reports/gap_flow_scaled.tsv $(Q1P_DIR)/reports/gap_signoff.tsv \
	    $(Q1P_DIR)/reports/gap.rpt 2.0
	python3 grade/gap.py $(Q1P_DIR)/reports/gap_flow.tsv $(Q1P_DIR)/reports/gap_signoff.tsv \
	    $(Q1P_DIR)/reports/gap_nominal.rpt 2.0
	@head -n 4 $(Q1P_DIR)/reports/gap.rpt
	@head -n 4 $(Q1P_DIR)/reports/gap_nominal.rpt

.PHONY: q1p-paths q1p-gap

# Checks of the placed layout, which CI runs: the floorplan and scan targets
# are tests/q1p/own_checks.mk's, and equivalence of the placed netlist with
# the patched RTL, scan held off, is this
q1p-equiv-placed: $(Q1P_DIR)/6_place.odb
	cd $(Q1P_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(CURDIR)/$(Q1P_DIR)/6_place.v \
	    STAGES=$(CURDIR)/$(Q1P_DIR)/syn/ihp/stages MACROS="$(IHP_Q1P_SRAMS)" SCAN=1 OUT=$(CURDIR)/$(Q1P_DIR)/eq/placed

.PHONY: q1p-equiv-placed

# The final DEF read back and extracted as sign-off reads it: every signal
# net must keep all its pins in one piece. A trial layout's DEF split a tie
# net that the database held whole (run 47), so the check reads the DEF.
Q1P_DEF_CHECK_DIR := $(Q1P_DIR)/def-check

# $(call q1p_def_check,DEF,NAME)
define q1p_def_check
	@mkdir -p $(Q1P_DEF_CHECK_DIR)
	@$(Q1P_ENV) READBACK_DEF=$(1) READBACK_SPEF=$(Q1P_DEF_CHECK_DIR)/$(2).spef READBACK_PINS=$(Q1P_DEF_CHECK_DIR)/$(2).pins \
	    openroad -exit -no_splash -threads 4 flow/def_readback.tcl > $(Q1P_DEF_CHECK_DIR)/$(2).log 2>&1 \
	    || { tail -n 20 $(Q1P_DEF_CHECK_DIR)/$(2).log; exit 1; }
endef

q1p-def-check: $(Q1P_DIR)/final.odb
	$(call q1p_def_check,$(Q1P_DIR)/final.def,final)
	python3 scripts/spef_connected.py $(Q1P_DEF_CHECK_DIR)/final.spef $(Q1P_DEF_CHECK_DIR)/final.pins \
	    $(Q1P_DEF_CHECK_DIR)/final.rpt

# The final DEF with one net's wires cut back to their first pieces must fail,
# and name that net
q1p-def-check-case: $(Q1P_DIR)/final.odb
	@mkdir -p $(Q1P_DEF_CHECK_DIR)
	python3 tests/cases/def_cut_wires.py $(Q1P_DIR)/final.def $(Q1P_DEF_CHECK_DIR)/cut.def > $(Q1P_DEF_CHECK_DIR)/cut.txt
	$(call q1p_def_check,$(Q1P_DEF_CHECK_DIR)/cut.def,cut)
	@if python3 scripts/spef_connected.py $(Q1P_DEF_CHECK_DIR)/cut.spef $(Q1P_DEF_CHECK_DIR)/cut.pins \
	        $(Q1P_DEF_CHECK_DIR)/cut.rpt > /dev/null; then \
	    echo "q1p-def-check-case: the cut DEF passed"; exit 1; fi
	@grep -F "FAIL net $$(cat $(Q1P_DEF_CHECK_DIR)/cut.txt):" $(Q1P_DEF_CHECK_DIR)/cut.rpt \
	    || { echo "q1p-def-check-case: the cut net is not named, see $(Q1P_DEF_CHECK_DIR)/cut.rpt"; exit 1; }
	@echo "q1p-def-check-case: the cut DEF failed, as it must"

.PHONY: q1p-def-check q1p-def-check-case
