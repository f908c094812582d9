# Release 1.2: the 130 MHz grade of release 1.1, a new layout on release 1.1's outline and pins

GRADE_DIR := build/130mhz
GRADE_PERIOD := 7.692
GRADE_SETTINGS := grade/settings.tcl
GRADE_SDC := constraints/nce_130mhz_func.sdc
GRADE_SDC_SHIFT := constraints/nce_130mhz_shift.sdc
GRADE_NETLIST := $(GRADE_DIR)/syn/nce_top.v
# Effort high took 49 s against 9 s for medium, and gave 2.6% fewer cells
# (31,046 against 31,882) at the same estimated slack.
GRADE_SYNTH_EFFORT := high
GRADE_SUMS := $(GRADE_DIR)/sums
GRADE_START := $(GRADE_DIR)/start

# Synthesis of release 1.1's patched RTL against the grade's clock, run inside
# the patched tree so that its file lists name the patched sources
$(eval $(call content_sum,130mhz-synth,$(ECO1_RTL_IHP) $(SYNTH_SCRIPT) $(GRADE_SDC)))
$(SUMS)/130mhz-synth.sum: $(ECO1_SRC)/.patched

$(GRADE_NETLIST): $(SUMS)/130mhz-synth.sum
	@mkdir -p $(@D)
	cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(@D) \
	    SDC=$(CURDIR)/$(GRADE_SDC) EFFORT=$(GRADE_SYNTH_EFFORT) > $(CURDIR)/$(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(@D)/synth.log; exit 1; }

130mhz-synth: $(GRADE_NETLIST)

# Start floorplan, from release 1.1's final DEF
$(eval $(call content_sum,130mhz-start,grade/start_floorplan.py $(SUMS)/eco1-final.sum))
$(SUMS)/130mhz-start.sum: $(SUMS)/eco1-final.sum

$(GRADE_START)/floorplan.def: $(SUMS)/130mhz-start.sum | $(ECO1_DIR)/final.odb
	@mkdir -p $(@D)
	python3 grade/start_floorplan.py $(ECO1_DIR)/final.def $@ $(GRADE_START)/straps.tcl

# Layout stages
# Each but the floorplan runs the flow's stage script, in the grade's own
# folder, with its own settings and constraints. The grid stage reads the
# straps from the start folder, as grade/settings.tcl sets.
GRADE_ENV = FLOW_DIR=$(GRADE_DIR) FLOW_NETLIST=$(GRADE_NETLIST) FLOW_SETTINGS=$(GRADE_SETTINGS) \
    FLOW_SDC=$(GRADE_SDC) FLOW_SDC_SHIFT=$(GRADE_SDC_SHIFT) GRADE_START_DEF=$(GRADE_START)/floorplan.def

GRADE_COMMON := flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS)
GRADE_TIMING := flow/scenes.tcl $(GRADE_SDC) $(GRADE_SDC_SHIFT) $(FLOW_LIBS_FAST)

floorplan_SCRIPT := grade/floorplan.tcl
scan_SCRIPT := flow/scan.tcl
pdn_SCRIPT := flow/pdn.tcl
stitch_SCRIPT := flow/stitch.tcl
place_SCRIPT := flow/place.tcl
cts_SCRIPT := flow/cts.tcl
grt_SCRIPT := flow/grt.tcl
drt_SCRIPT := flow/drt.tcl
hold_SCRIPT := flow/hold.tcl

# A stage's sum covers its own script, its inputs and the sum of the stage
# before it, as in the layout flow, and lives in the grade's own folder.
grade_floorplan_INPUTS = $(floorplan_SCRIPT) $(GRADE_COMMON) $(GRADE_NETLIST) $(GRADE_SDC) $(GRADE_START)/floorplan.def
grade_scan_INPUTS = $(GRADE_SUMS)/floorplan.sum $(scan_SCRIPT) $(GRADE_COMMON)
grade_pdn_INPUTS = $(GRADE_SUMS)/scan.sum $(pdn_SCRIPT) $(GRADE_COMMON) $(GRADE_START)/straps.tcl
grade_stitch_INPUTS = $(GRADE_SUMS)/pdn.sum $(stitch_SCRIPT) $(GRADE_COMMON)
grade_place_INPUTS = $(GRADE_SUMS)/stitch.sum $(place_SCRIPT) flow/report.tcl flow/endpoints.tcl $(GRADE_COMMON) $(GRADE_SDC)
grade_cts_INPUTS = $(GRADE_SUMS)/place.sum $(cts_SCRIPT) $(GRADE_COMMON) $(GRADE_TIMING)
grade_grt_INPUTS = $(GRADE_SUMS)/cts.sum $(grt_SCRIPT) $(GRADE_COMMON) $(GRADE_TIMING)
grade_drt_INPUTS = $(GRADE_SUMS)/grt.sum $(drt_SCRIPT) $(GRADE_COMMON) $(GRADE_TIMING) $(FLOW_RCX)
grade_hold_INPUTS = $(GRADE_SUMS)/drt.sum $(hold_SCRIPT) $(GRADE_COMMON) $(GRADE_TIMING)
grade_gds_INPUTS = $(GRADE_SUMS)/hold.sum flow/gds.py

$(GRADE_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@cat $(grade_$*_INPUTS) | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(GRADE_SUMS)/floorplan.sum: $(GRADE_NETLIST) $(GRADE_START)/floorplan.def
$(GRADE_SUMS)/scan.sum: $(GRADE_SUMS)/floorplan.sum
$(GRADE_SUMS)/pdn.sum: $(GRADE_SUMS)/scan.sum
$(GRADE_SUMS)/stitch.sum: $(GRADE_SUMS)/pdn.sum
$(GRADE_SUMS)/place.sum: $(GRADE_SUMS)/stitch.sum
$(GRADE_SUMS)/cts.sum: $(GRADE_SUMS)/place.sum
$(GRADE_SUMS)/grt.sum: $(GRADE_SUMS)/cts.sum
$(GRADE_SUMS)/drt.sum: $(GRADE_SUMS)/grt.sum
$(GRADE_SUMS)/hold.sum: $(GRADE_SUMS)/drt.sum
$(GRADE_SUMS)/gds.sum: $(GRADE_SUMS)/hold.sum

# $(call grade_stage,NAME)
define grade_stage
	@mkdir -p $(GRADE_DIR)/logs
	@echo "130mhz: $(1)"
	@$(GRADE_ENV) $(PNR_RUN) $($(1)_SCRIPT) > $(GRADE_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(GRADE_DIR)/logs/$(1).log; echo "130mhz: $(1) failed, see $(GRADE_DIR)/logs/$(1).log"; exit 1; }
endef

$(GRADE_DIR)/2_pins.odb: $(GRADE_SUMS)/floorplan.sum
	$(call grade_stage,floorplan)

$(GRADE_DIR)/3_scan.odb: $(GRADE_SUMS)/scan.sum | $(GRADE_DIR)/2_pins.odb
	$(call grade_stage,scan)

$(GRADE_DIR)/4_pdn.odb: $(GRADE_SUMS)/pdn.sum | $(GRADE_DIR)/3_scan.odb
	$(call grade_stage,pdn)

$(GRADE_DIR)/5_stitch.odb: $(GRADE_SUMS)/stitch.sum | $(GRADE_DIR)/4_pdn.odb
	$(call grade_stage,stitch)

$(GRADE_DIR)/6_place.odb: $(GRADE_SUMS)/place.sum | $(GRADE_DIR)/5_stitch.odb
	$(call grade_stage,place)

$(GRADE_DIR)/7_cts.odb: $(GRADE_SUMS)/cts.sum | $(GRADE_DIR)/6_place.odb
	$(call grade_stage,cts)

$(GRADE_DIR)/8_grt.odb: $(GRADE_SUMS)/grt.sum | $(GRADE_DIR)/7_cts.odb
	$(call grade_stage,grt)

$(GRADE_DIR)/9_route.odb: $(GRADE_SUMS)/drt.sum | $(GRADE_DIR)/8_grt.odb
	$(call grade_stage,drt)

$(GRADE_DIR)/final.odb: $(GRADE_SUMS)/hold.sum | $(GRADE_DIR)/9_route.odb
	$(call grade_stage,hold)

$(GRADE_DIR)/final.gds: $(GRADE_SUMS)/gds.sum | $(GRADE_DIR)/final.odb
	@echo "130mhz: gds"
	@FLOW_DIR=$(GRADE_DIR) $(PYTHON_EXE) flow/gds.py > $(GRADE_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/gds.log; echo "130mhz: gds failed, see $(GRADE_DIR)/logs/gds.log"; exit 1; }

$(GRADE_DIR)/final.v: $(GRADE_DIR)/final.odb
$(GRADE_DIR)/6_place.v: $(GRADE_DIR)/6_place.odb

130mhz-floorplan: $(GRADE_DIR)/2_pins.odb
130mhz-scan: $(GRADE_DIR)/3_scan.odb
130mhz-pdn: $(GRADE_DIR)/4_pdn.odb
130mhz-stitch: $(GRADE_DIR)/5_stitch.odb
130mhz-place: $(GRADE_DIR)/6_place.odb
130mhz-cts: $(GRADE_DIR)/7_cts.odb
130mhz-grt: $(GRADE_DIR)/8_grt.odb
130mhz-drt: $(GRADE_DIR)/9_route.odb
130mhz-layout: $(GRADE_DIR)/final.odb
130mhz-gds: $(GRADE_DIR)/final.gds

.PHONY: 130mhz-synth 130mhz-floorplan 130mhz-scan 130mhz-pdn 130mhz-stitch 130mhz-place 130mhz-cts 130mhz-grt \
    130mhz-drt 130mhz-layout 130mhz-gds

# The flow's final report on the grade's database, which fails on any fault it lists
130mhz-final-report: $(GRADE_DIR)/final.odb
	@$(GRADE_ENV) $(PNR_RUN) flow/final_report.tcl > $(GRADE_DIR)/logs/final_report.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/final_report.log; exit 1; }
	@sed -n '1,40p' $(GRADE_DIR)/reports/final.rpt

.PHONY: 130mhz-final-report

# Equivalence of the placed and the final netlist with the patched RTL, scan
# held off, run inside the patched tree as for release 1.1
130mhz-equiv-placed: $(GRADE_DIR)/6_place.odb
	cd $(ECO1_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(CURDIR)/$(GRADE_DIR)/6_place.v \
	    STAGES=$(CURDIR)/$(GRADE_DIR)/syn/stages SCAN=1 OUT=$(CURDIR)/$(GRADE_DIR)/eq/placed

130mhz-equiv: $(GRADE_DIR)/final.odb
	cd $(ECO1_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(CURDIR)/$(GRADE_DIR)/final.v \
	    STAGES=$(CURDIR)/$(GRADE_DIR)/syn/stages SCAN=1 OUT=$(CURDIR)/$(GRADE_DIR)/eq/final

# Sign-off checks that need only the sources, and the early run on the
# synthesized netlist, each in a folder of its own
GRADE_SIGNOFF_CORES ?= 12

130mhz-signoff-function: $(ECO1_SRC)/.patched
	signoff run signoff/nce_130mhz.toml --only lock,design,bench -j $(GRADE_SIGNOFF_CORES) \
	    --out $(GRADE_DIR)/signoff-function

130mhz-signoff-early: $(GRADE_NETLIST)
	signoff run signoff/nce_130mhz.toml --early $(GRADE_NETLIST) -j $(GRADE_SIGNOFF_CORES) \
	    --out $(GRADE_DIR)/signoff-early

# Worst paths of each mode and corner on sign-off's extracted wires, with the
# read paths of all six SRAMs
GRADE_PARASITICS ?= build/signoff/nce_130mhz/parasitics

# $(call grade_paths_session,MODE,CORNER)
define grade_paths_session
	@$(GRADE_ENV) PATHS_MODE=$(1) PATHS_CORNER=$(2) PATHS_LIBS="$($(2)_PATHS_LIBS)" \
	    PATHS_SPEF=$(GRADE_PARASITICS)/$(notdir $($(2)_PATHS_SPEF)) \
	    $(PNR_RUN) grade/paths.tcl > $(GRADE_DIR)/logs/paths_$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/paths_$(1)_$(2).log; exit 1; }
	@cat $(GRADE_DIR)/reports/paths_$(1)_$(2).rpt
	@echo
endef

130mhz-paths: $(GRADE_DIR)/final.odb
	@mkdir -p $(GRADE_DIR)/logs
	$(call grade_paths_session,func,slow)
	$(call grade_paths_session,func,typ)
	$(call grade_paths_session,func,fast)
	$(call grade_paths_session,shift,slow)
	$(call grade_paths_session,shift,fast)

# Gap between the flow's view of setup and sign-off's, on the same endpoints
# at the slow corner
130mhz-gap: $(GRADE_DIR)/final.odb
	@$(GRADE_ENV) GAP_VIEW=flow GAP_LIBS="$(FLOW_LIBS)" $(PNR_RUN) grade/gap.tcl > $(GRADE_DIR)/logs/gap_flow.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/gap_flow.log; exit 1; }
	@$(GRADE_ENV) GAP_VIEW=signoff GAP_LIBS="$(slow_PATHS_LIBS)" GAP_SPEF=$(GRADE_PARASITICS)/$(notdir $(slow_PATHS_SPEF)) \
	    $(PNR_RUN) grade/gap.tcl > $(GRADE_DIR)/logs/gap_signoff.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/gap_signoff.log; exit 1; }
	python3 grade/gap.py $(GRADE_DIR)/reports/gap_flow.tsv $(GRADE_DIR)/reports/gap_signoff.tsv $(GRADE_DIR)/reports/gap.rpt

# Placement by unit, as make picture draws release 1.0's
$(GRADE_DIR)/placement.png: $(GRADE_DIR)/final.odb flow/placement_picture.py
	$(PYTHON_EXE) flow/placement_picture.py $(GRADE_DIR)/final.def $@ > $(GRADE_DIR)/logs/placement_picture.log 2>&1 \
	    || { tail -n 20 $(GRADE_DIR)/logs/placement_picture.log; exit 1; }

130mhz-picture: $(GRADE_DIR)/placement.png

.PHONY: 130mhz-equiv-placed 130mhz-equiv 130mhz-signoff-function 130mhz-signoff-early 130mhz-paths 130mhz-gap \
    130mhz-picture
