# Layout of nce_top from the netlist to GDS

ifndef IHP_LEF
include tools/tools.mk
endif

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
THREADS ?= 8
FLOW_NETLIST ?= build/syn/ihp/nce_top.v
FLOW_SDC ?= constraints/nce_func.sdc
FLOW_SDC_SHIFT ?= constraints/nce_shift.sdc
FLOW_SETTINGS ?= flow/settings.tcl

# Kit views, slow corner, and the fast corner from the clock tree on
FLOW_LEFS ?= $(IHP_LEF)
FLOW_LIBS ?= $(IHP_LIB_SLOW)
FLOW_LIBS_FAST ?= $(IHP_LIB_FAST)
FLOW_LIBS_TYP ?= $(IHP_LIB_TYP)
FLOW_RC ?= $(IHP_PLATFORM)/setRC.tcl
FLOW_RCX ?= $(IHP_PLATFORM)/rcx_patterns.rules

# Layouts of the cells and SRAMs, and the layer map, for the GDS
FLOW_GDS ?= $(IHP_CELL_GDS) $(IHP_SRAM_GDS)
FLOW_LYT ?= $(IHP_PLATFORM)/sg13g2.lyt
PYTHON_EXE ?= python3

export FLOW_DIR THREADS FLOW_NETLIST FLOW_SDC FLOW_SDC_SHIFT FLOW_SETTINGS FLOW_LEFS FLOW_LIBS \
    FLOW_LIBS_FAST FLOW_LIBS_TYP FLOW_RC FLOW_RCX FLOW_GDS FLOW_LYT

FLOW_COMMON := flow/load.tcl $(FLOW_SETTINGS)
FLOW_SUMS := $(FLOW_DIR)/sums

# Stage inputs
# A stage's sum covers its own scripts and the sum of the stage before it,
# so a change anywhere upstream reaches every later stage.
floorplan_INPUTS = flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
pins_INPUTS = $(FLOW_SUMS)/floorplan.sum flow/pins.tcl $(FLOW_COMMON)
scan_INPUTS = $(FLOW_SUMS)/pins.sum flow/scan.tcl $(FLOW_COMMON)
pdn_INPUTS = $(FLOW_SUMS)/scan.sum flow/pdn.tcl $(FLOW_COMMON)
stitch_INPUTS = $(FLOW_SUMS)/pdn.sum flow/stitch.tcl $(FLOW_COMMON)
place_INPUTS = $(FLOW_SUMS)/stitch.sum flow/place.tcl flow/report.tcl flow/endpoints.tcl $(FLOW_COMMON) $(FLOW_SDC)
FLOW_TIMING := flow/scenes.tcl $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(FLOW_LIBS_FAST)
cts_INPUTS = $(FLOW_SUMS)/place.sum flow/cts.tcl $(FLOW_COMMON) $(FLOW_TIMING)
grt_INPUTS = $(FLOW_SUMS)/cts.sum flow/grt.tcl $(FLOW_COMMON) $(FLOW_TIMING)
drt_INPUTS = $(FLOW_SUMS)/grt.sum flow/drt.tcl $(FLOW_COMMON) $(FLOW_TIMING) $(FLOW_RCX)
hold_INPUTS = $(FLOW_SUMS)/drt.sum flow/hold.tcl $(FLOW_COMMON) $(FLOW_TIMING)
gds_INPUTS = $(FLOW_SUMS)/hold.sum flow/gds.py $(FLOW_GDS) $(FLOW_LYT)

# The sum file is rewritten only when the content changes, so make's date
# test on it follows content, not the dates of the inputs.
$(FLOW_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $($*_INPUTS); echo "$(FLOW_LEFS) $(FLOW_LIBS) $(FLOW_RC)"; } \
	    | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW_SUMS)/floorplan.sum: $(FLOW_NETLIST) $(FLOW_SDC)
$(FLOW_SUMS)/pins.sum: $(FLOW_SUMS)/floorplan.sum
$(FLOW_SUMS)/scan.sum: $(FLOW_SUMS)/pins.sum
$(FLOW_SUMS)/pdn.sum: $(FLOW_SUMS)/scan.sum
$(FLOW_SUMS)/stitch.sum: $(FLOW_SUMS)/pdn.sum
$(FLOW_SUMS)/place.sum: $(FLOW_SUMS)/stitch.sum
$(FLOW_SUMS)/cts.sum: $(FLOW_SUMS)/place.sum
$(FLOW_SUMS)/grt.sum: $(FLOW_SUMS)/cts.sum
$(FLOW_SUMS)/drt.sum: $(FLOW_SUMS)/grt.sum
$(FLOW_SUMS)/hold.sum: $(FLOW_SUMS)/drt.sum
$(FLOW_SUMS)/gds.sum: $(FLOW_SUMS)/hold.sum

define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(FLOW_DIR)/logs/$(1).log; echo "layout: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }
endef

# Stages
$(FLOW_DIR)/1_floorplan.odb: $(FLOW_SUMS)/floorplan.sum
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_pins.odb: $(FLOW_SUMS)/pins.sum | $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,pins)

$(FLOW_DIR)/3_scan.odb: $(FLOW_SUMS)/scan.sum | $(FLOW_DIR)/2_pins.odb
	$(call run_stage,scan)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_SUMS)/pdn.sum | $(FLOW_DIR)/3_scan.odb
	$(call run_stage,pdn)

$(FLOW_DIR)/5_stitch.odb: $(FLOW_SUMS)/stitch.sum | $(FLOW_DIR)/4_pdn.odb
	$(call run_stage,stitch)

$(FLOW_DIR)/6_place.odb: $(FLOW_SUMS)/place.sum | $(FLOW_DIR)/5_stitch.odb
	$(call run_stage,place)

$(FLOW_DIR)/7_cts.odb: $(FLOW_SUMS)/cts.sum | $(FLOW_DIR)/6_place.odb
	$(call run_stage,cts)

$(FLOW_DIR)/8_grt.odb: $(FLOW_SUMS)/grt.sum | $(FLOW_DIR)/7_cts.odb
	$(call run_stage,grt)

$(FLOW_DIR)/9_route.odb: $(FLOW_SUMS)/drt.sum | $(FLOW_DIR)/8_grt.odb
	$(call run_stage,drt)

$(FLOW_DIR)/final.odb: $(FLOW_SUMS)/hold.sum | $(FLOW_DIR)/9_route.odb
	$(call run_stage,hold)

# GDS, merged by KLayout
$(FLOW_DIR)/final.gds: $(FLOW_SUMS)/gds.sum | $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: gds"
	@$(PYTHON_EXE) flow/gds.py > $(FLOW_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/gds.log; echo "layout: gds failed, see $(FLOW_DIR)/logs/gds.log"; exit 1; }

# The final report is written on every call, and fails on any fault it lists.
final-report: $(FLOW_DIR)/final.odb
	$(call run_stage,final_report)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pins: $(FLOW_DIR)/2_pins.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
stitch: $(FLOW_DIR)/5_stitch.odb
place: $(FLOW_DIR)/6_place.odb
cts: $(FLOW_DIR)/7_cts.odb
grt: $(FLOW_DIR)/8_grt.odb
drt: $(FLOW_DIR)/9_route.odb
hold: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Pictures, drawn from the final DEF: the placement by unit, and the routed layout
$(FLOW_DIR)/placement.png: $(FLOW_DIR)/final.odb flow/placement_picture.py
	@mkdir -p $(FLOW_DIR)/logs
	$(PYTHON_EXE) flow/placement_picture.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/placement_picture.log; exit 1; }

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	@mkdir -p $(FLOW_DIR)/logs
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }

picture: $(FLOW_DIR)/placement.png
picture-routed: $(FLOW_DIR)/layout.png

# Worst paths of each mode and corner on sign-off's extracted wires, each
# corner in a session of its own
SIGNOFF_PARASITICS ?= build/signoff/nce/parasitics
# Sign-off times the cells with the flow platform's copy of their Liberty
# (revision 0.1.3), where the layout uses the kit's own (0.1.4), whose pin
# capacitances are a few percent higher. The report follows sign-off.
slow_PATHS_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(IHP_SRAM_LIB_SLOW)
typ_PATHS_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(IHP_SRAM_LIB_TYP)
fast_PATHS_LIBS = $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(IHP_SRAM_LIB_FAST)
slow_PATHS_SPEF = $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
typ_PATHS_SPEF = $(SIGNOFF_PARASITICS)/typ_1p20V_25C.spef
fast_PATHS_SPEF = $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

# $(call paths_session,MODE,CORNER)
define paths_session
	@PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$($(2)_PATHS_LIBS)" PATHS_SPEF=$($(2)_PATHS_SPEF) \
	    $(PNR_RUN) flow/paths.tcl > $(FLOW_DIR)/logs/paths_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/paths_$(1)_$(2).log; exit 1; }
	@cat $(FLOW_DIR)/reports/paths_$(1)_$(2).rpt
	@echo
endef

paths: $(FLOW_DIR)/final.odb
	@mkdir -p $(FLOW_DIR)/logs
	$(call paths_session,func,slow)
	$(call paths_session,func,typ)
	$(call paths_session,func,fast)
	$(call paths_session,shift,slow)
	$(call paths_session,shift,fast)

# Feed points of sign-off's IR-drop analysis: the chip's TopMetal2 stripes,
# 160 um apart, over the block's straps. The file is committed.
feeds: $(FLOW_DIR)/final.odb
	python3 scripts/feeds.py $(FLOW_DIR)/final.def 160 signoff/nce_feeds.toml

# Floorplan and scan targets
floorplan-check: $(FLOW_DIR)/6_place.odb
	FLOOR_DEF=$(FLOW_DIR)/3_scan.def PLACED_DEF=$(FLOW_DIR)/6_place.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check on a settings file with a turned macro and the PHY pins on
# the south edge must fail, and name both misses.
floorplan-check-case: $(FLOW_DIR)/6_place.odb
	@mkdir -p $(FLOW_DIR)/logs
	@if FLOW_SETTINGS=tests/cases/floorplan_bad_settings.tcl FLOOR_DEF=$(FLOW_DIR)/3_scan.def \
	    PLACED_DEF=$(FLOW_DIR)/6_place.def openroad -exit -no_splash scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/logs/floorplan_check_case.log 2>&1; \
	then echo "floorplan check passed a bad settings file"; exit 1; fi
	@grep "^MISS" $(FLOW_DIR)/logs/floorplan_check_case.log
	@grep -q "^MISS settings: read_staging turned R0" $(FLOW_DIR)/logs/floorplan_check_case.log
	@grep -q "^MISS settings: phy_\* on the south edge" $(FLOW_DIR)/logs/floorplan_check_case.log
	@echo "floorplan check failed the bad settings file, as it must"

# The reports' reader of unconstrained endpoints must stop on a message that
# it can't read, rather than count it as none.
endpoints-check-case:
	@mkdir -p $(FLOW_DIR)
	@if tclsh tests/cases/unconstrained_reworded.tcl > $(FLOW_DIR)/endpoints_case.log 2>&1; \
	then cat $(FLOW_DIR)/endpoints_case.log; echo "endpoint reader passed a reworded message"; exit 1; fi
	@grep "^MISS unconstrained endpoint check: unreadable line" $(FLOW_DIR)/endpoints_case.log
	@echo "endpoint reader failed the reworded message, as it must"

.PHONY: floorplan pins scan pdn stitch place cts grt drt hold gds final-report picture picture-routed \
    floorplan-check floorplan-check-case endpoints-check-case paths feeds FORCE
.DELETE_ON_ERROR:
