# NAND channel engine: synthesis, layout, checks and sign-off

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR ?= /tmp

SUMS := build/sums
RTL_IHP := $(shell cat rtl/files.f rtl/ihp/files.f)
RTL_SKY130 := $(shell cat rtl/files.f rtl/sky130/files.f)

# A sum file changes only when the content of its inputs does, so a target
# that depends on it is redone on a change of content, not of dates.
define content_sum
$(SUMS)/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@cat $(2) | sha256sum > $$@.$$$$$$$$; \
	    if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

# Synthesis
$(eval $(call content_sum,synth-ihp,$(RTL_IHP) rtl/files.f rtl/ihp/files.f $(SYNTH_SCRIPT) constraints/nce_func.sdc))
$(eval $(call content_sum,synth-sky130,$(RTL_SKY130) rtl/files.f rtl/sky130/files.f $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc))

build/syn/ihp/nce_top.v: $(SUMS)/synth-ihp.sum
	@mkdir -p build/syn/ihp
	$(SYNTH) KIT=ihp > build/syn/ihp/synth.log 2>&1 || { tail -n 30 build/syn/ihp/synth.log; exit 1; }

build/syn/sky130/nce_top.v: $(SUMS)/synth-sky130.sum
	@mkdir -p build/syn/sky130
	$(SYNTH) KIT=sky130 > build/syn/sky130/synth.log 2>&1 || { tail -n 30 build/syn/sky130/synth.log; exit 1; }

synth: build/syn/ihp/nce_top.v
synth-sky130: build/syn/sky130/nce_top.v

# Other sizes, counts only
synth-sizes:
	$(SYNTH) KIT=ihp NUM_DIES=8 > build/syn/n8.log 2>&1
	$(SYNTH) KIT=ihp NUM_DIES=32 > build/syn/n32.log 2>&1

# Layout through placement
FLOW_NETLIST := build/syn/ihp/nce_top.v
include flow/flow.mk
include flow/handoff.mk
include flow/def_repair.mk

# Own checks: scan shift through every chain, no unknown control output after reset
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk

# The bench at 8 and 32 dies
include tests/sizes/sizes.mk

# Release 1.1, an ECO on release 1.0's routed database
include eco/eco1.mk
include tests/eco1/eco1.mk

# Release 1.5, two sticky error bits in STATUS: a metal-only fix on release
# 1.4's routed database
include eco/eco2.mk

# Release 1.2, the 130 MHz grade: a new layout of release 1.1's function
include grade/grade.mk
include tests/timers/timers.mk
include tests/urgent_slot/urgent_slot.mk
include tests/grade/grade_checks.mk
include grade/handoff.mk

# The bug fixes of releases 1.3.1, 1.6.1 and 1.7.1, and of 1.3.2, 1.6.2 and 1.7.2
include bugfix/bugfix.mk

# Release 1.3, the 32-die derivative: patches over release 1.1's tree, a new layout
include d32/d32.mk
include tests/d32/d32_checks.mk
include d32/handoff.mk

# Release 1.4, spare cells in release 1.1's routed layout
include spares/spares.mk
include spares/cost.mk
include spares/handoff.mk
include tests/spares/checks.mk
include tests/spares/own_checks.mk

# Release 1.5's layout, own checks, timing cost and hand-off: the fix in
# release 1.4's metal layers
include eco2/eco2_layout.mk
include tests/eco2/own_checks.mk
include eco2/cost.mk
include eco2/handoff.mk

# Release 1.6, the low-power base revision: release 1.5's function in RTL with
# clock gates on idle registers, a new layout with spares placed in the flow
include lp/lp.mk
include lp/power.mk
include lp/equiv.mk
include tests/lp/mutants.mk
include lp/spares.mk
include tests/lp/trace.mk
include tests/lp/own_checks.mk
include lp/handoff.mk

# Release 1.7, the single-port queue derivative of release 1.6: a new layout on a smaller outline
include q1p/q1p.mk
include q1p/spares.mk
include tests/q1p/own_checks.mk
include q1p/handoff.mk
include tests/q1p/trace.mk
include tests/q1p/checks.mk
include q1p/equiv.mk
include q1p/power.mk

# The tests of the two bug fixes, with and without the RTL fix
include tests/bugfix/checks.mk

# Equivalence of the placed netlist, scan held off, with the RTL
equiv-placed: $(FLOW_DIR)/6_place.odb
	$(EQUIV) KIT=ihp NETLIST=$(FLOW_DIR)/6_place.v STAGES=build/syn/ihp/stages SCAN=1 OUT=build/eq/placed

equiv-synth: build/syn/ihp/nce_top.v
	$(EQUIV) KIT=ihp

# Sign-off checks that need only the sources, and the early check on the placed layout
SIGNOFF_CORES ?= 12
signoff-function:
	signoff run signoff/nce.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES)

signoff-early: $(FLOW_DIR)/6_place.odb
	signoff run signoff/nce.toml --early $(FLOW_DIR)/6_place.def -j $(SIGNOFF_CORES)

# The sky130 reference is synthesized only, so its early run reads the
# synthesized netlist
signoff-sky130-function:
	signoff run signoff/nce_sky130.toml --only lock,design,bench -j $(SIGNOFF_CORES)

signoff-sky130-early: build/syn/sky130/nce_top.v
	signoff run signoff/nce_sky130.toml --early build/syn/sky130/nce_top.v -j $(SIGNOFF_CORES)

# Hand-off views: release 1.1 from the ECO's database and the patched RTL,
# release 1.0 from its own
HANDOFF_1_1 = HANDOFF_DIR=build/handoff HANDOFF_FLOW_DIR=$(ECO1_DIR) HANDOFF_DB_SUM=$(SUMS)/eco1-final.sum \
    HANDOFF_GDS_SUM=$(SUMS)/eco1-gds.sum SKY130_NETLIST=$(ECO1_DIR)/syn/sky130/nce_top.v \
    SKY130_CONFIG=signoff/nce_sky130_eco1.toml SKY130_BENCH_FILES="designs/nce_sky130_eco1.json $(SUMS)/eco1-src.sum"
HANDOFF_1_0 = HANDOFF_DIR=build/handoff-1.0

handoff:
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_1)

handoff-1.0:
	@$(MAKE) --no-print-directory handoff-views $(HANDOFF_1_0)

handoff-cases:
	@$(MAKE) --no-print-directory handoff-check-case handoff-sky130-case handoff-sdc-case handoff-gatesim-case $(HANDOFF_1_1)

# Sign-off of every level, with the project's own checks. The sky130
# reference is synthesized only, so it gets the checks that need no layout:
# every other check reads a routed database and stops without one.
# Every layout is built first, in release order: release 1.0, the ECO on its
# routed database, the 130 MHz grade on release 1.1's outline, the 32-die
# derivative, the spare cells in release 1.1's layout, the metal-only fix on
# the spares' layout, the low-power base revision and the single-port queue
# derivative. The own checks run with them. The sign-off runs of the levels then run side by side, three at
# a time, and the timing cost, hand-off views and power table of the later
# releases follow the runs whose extracted wires and reports they read.
SKY130_GROUPS = lock,design,bench,coverage,mutants,size,gatesim,goals,faults,frozen,rebuilt,levels
SIGNOFF_LANES ?= 3
SIGNOFF_RUN_CORES ?= 5

signoff: gds handoff-1.0 synth-sky130 floorplan-check floorplan-check-case endpoints-check-case scan-sim scan-sim-case \
        xcheck xcheck-case bench-sizes bench-sizes-case eco1-gds handoff handoff-cases eco1-own-checks eco1-plan-case eco1-races-guard-case \
        130mhz-gds handoff-130mhz handoff-130mhz-cases 130mhz-lef-pins 130mhz-lef-pins-case 130mhz-own-checks \
        130mhz-own-check-cases 130mhz-timer-poll 130mhz-urgent-slot 130mhz-equiv \
        d32-gds d32-synth-sky130 handoff-d32 handoff-d32-cases d32-own-checks d32-own-check-cases d32-equiv \
        spares-gds spares-map-check spares-map-case spares-own-checks spares-own-check-cases spares-floorplan-case spares-coverage-case \
        eco2-gds eco2-synth-sky130 eco2-masks eco2-masks-case eco2-route-case eco2-own-checks eco2-own-check-cases \
        lp-gds lp-synth-sky130 lp-own-checks lp-own-check-cases lp-spares-check lp-spares-check-case lp-spare-map-check \
        lp-spare-map-case lp-trace-final lp-trace-case lp-bench-sizes lp-bench-sizes-case lp-gate-report \
        q1p-gds q1p-synth-sky130 q1p-own-checks q1p-own-check-cases q1p-floorplan-check-case q1p-spares-check \
        q1p-spares-check-case q1p-spare-map q1p-spare-map-case q1p-trace-final q1p-trace-case q1p-die-compare \
        q1p-die-compare-case q1p-port-check q1p-port-check-case q1p-bench-sizes q1p-bench-sizes-case q1p-equiv \
        q1p-equiv-case q1p-equiv-final-case q1p-def-check q1p-def-check-case bugfix-bench bugfix-bench-case
	$(MAKE) --no-print-directory -j $(SIGNOFF_LANES) signoff-runs SIGNOFF_CORES=$(SIGNOFF_RUN_CORES)

SIGNOFF_RUNS = signoff-run-nce signoff-run-nce_eco1 signoff-run-sky130 signoff-run-nce_130mhz signoff-run-nce_d32 \
    signoff-run-spares signoff-run-eco2 signoff-run-lp signoff-run-q1p

signoff-runs: $(SIGNOFF_RUNS)

signoff-run-nce:
	signoff run signoff/nce.toml -j $(SIGNOFF_CORES)

signoff-run-nce_eco1:
	signoff run signoff/nce_eco1.toml -j $(SIGNOFF_CORES)

signoff-run-sky130:
	signoff run signoff/nce_sky130.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	signoff run signoff/nce_sky130_eco1.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory signoff-sky130-early eco1-signoff-sky130-early

signoff-run-nce_130mhz:
	signoff run signoff/nce_130mhz.toml -j $(SIGNOFF_CORES)

signoff-run-nce_d32:
	signoff run signoff/nce_d32.toml -j $(SIGNOFF_CORES)
	signoff run signoff/nce_sky130_d32.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory d32-sky130-signoff-early

signoff-run-nce_spares:
	signoff run signoff/nce_spares.toml -j $(SIGNOFF_CORES)

signoff-run-spares: signoff-run-nce_spares
	$(MAKE) --no-print-directory spares-cost spares-cost-case handoff-spares spares-spef-compare spares-spef-case

signoff-run-nce_eco2:
	signoff run signoff/nce_eco2.toml -j $(SIGNOFF_CORES)
	signoff run signoff/nce_sky130_eco2.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory eco2-signoff-sky130-early

# Release 1.5's cost compares its sign-off wires with release 1.4's
signoff-run-eco2: signoff-run-nce_eco2 signoff-run-nce_spares
	$(MAKE) --no-print-directory eco2-cost eco2-cost-case handoff-eco2 eco2-spef-compare eco2-spef-case eco2-change-list-case

signoff-run-nce_lp:
	signoff run signoff/nce_lp.toml -j $(SIGNOFF_CORES)
	signoff run signoff/nce_sky130_lp.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory lp-signoff-sky130-early

# Release 1.6's hand-off reads its own sign-off wires, and its power tables read release 1.5's
# sign-off report beside its own. These run one at a time, as release 1.7's do.
signoff-run-lp: signoff-run-nce_lp signoff-run-nce_eco2
	$(MAKE) --no-print-directory -j 1 handoff-lp handoff-lp-cases lp-lef-pins lp-lef-pins-case lp-spef-compare lp-spef-case \
	    lp-power-table lp-power-table-case lp-power-compare

signoff-run-nce_q1p:
	signoff run signoff/nce_q1p.toml -j $(SIGNOFF_CORES)
	signoff run signoff/nce_sky130_q1p.toml --only $(SKY130_GROUPS) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory q1p-signoff-sky130-early

# Release 1.7's hand-off and gap read its own sign-off wires, and its power
# tables read release 1.6's sign-off report beside its own. The SPEF case
# writes into the hand-off folder, so these run one at a time.
signoff-run-q1p: signoff-run-nce_q1p signoff-run-nce_lp
	$(MAKE) --no-print-directory -j 1 handoff-q1p handoff-q1p-cases q1p-lef-pins q1p-lef-pins-case q1p-spef-compare \
	    q1p-spef-case q1p-power-table q1p-power-table-case q1p-power-compare q1p-paths q1p-gap

.PHONY: signoff-runs $(SIGNOFF_RUNS) signoff-run-nce_spares signoff-run-nce_eco2 signoff-run-nce_lp signoff-run-nce_q1p

# Continuous integration
# The sources' patched copies and the netlists that several steps share are
# made first, one after another. Then six lanes run side by side, each its
# steps in order: one lane per group of levels that share no build folder,
# and one for the layouts, which places release 1.0 and release 1.7, whose
# outline comes from its own synthesis. Each step's output goes to build/ci/STEP.log, a
# failed step prints its last lines, and the last line counts the steps.
CI_PREPARE = eco1-src eco2-src lp-src lp-base-src d32-src q1p-src synth eco1-synth lp-synth q1p-synth
CI_LANE_1 = signoff-function bench-sizes bench-sizes-case synth-sky130 signoff-sky130-function signoff-sky130-early
CI_LANE_2 = eco1-synth-sky130 eco1-signoff-function eco1-signoff-early eco1-signoff-sky130-function \
    eco1-signoff-sky130-early 130mhz-synth 130mhz-signoff-function 130mhz-signoff-early bugfix-bench bugfix-bench-case
CI_LANE_3 = d32-synth d32-synth-sky130 d32-signoff-function d32-signoff-early d32-sky130-signoff-function \
    d32-sky130-signoff-early eco2-synth eco2-synth-sky130 eco2-signoff-bench eco2-bench-case eco2-signoff-early \
    eco2-signoff-sky130-function eco2-signoff-sky130-early
CI_LANE_4 = lp-synth-sky130 lp-signoff-function lp-signoff-sky130-function lp-signoff-sky130-early lp-signoff-early-synth \
    lp-trace lp-trace-case
CI_LANE_5 = signoff-early q1p-place q1p-floorplan-check-placed q1p-floorplan-check-case floorplan-check-case \
    endpoints-check-case q1p-equiv-placed q1p-signoff-early
CI_LANE_6 = q1p-synth-sky130 q1p-signoff-function q1p-signoff-sky130-function q1p-signoff-sky130-early q1p-trace \
    q1p-trace-case q1p-die-compare q1p-die-compare-case q1p-port-check q1p-port-check-case
CI_LANES = 1 2 3 4 5 6
CI_STEPS = $(CI_PREPARE) $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Cores a lane's sign-off runs and layouts take
CI_CORES ?= 3
CI_OPTIONS = SIGNOFF_CORES=$(CI_CORES) ECO1_SIGNOFF_CORES=$(CI_CORES) GRADE_SIGNOFF_CORES=$(CI_CORES) \
    D32_SIGNOFF_CORES=$(CI_CORES) ECO2_SIGNOFF_CORES=$(CI_CORES) LP_SIGNOFF_CORES=$(CI_CORES) \
    Q1P_SIGNOFF_CORES=$(CI_CORES) THREADS=4

# $(call ci_steps,STEPS,FILE): runs the steps in order, a verdict line each in FILE
define ci_steps
for step in $(1); do \
    if $(MAKE) --no-print-directory $$step $(CI_OPTIONS) > build/ci/$$step.log 2>&1; then \
        echo "ci: $$step passed" >> $(2); \
    else echo "ci: $$step FAILED" >> $(2); { echo "ci: $$step FAILED, its log ends:"; tail -n 25 build/ci/$$step.log; }; fi; \
done
endef

ci:
	@rm -rf build/ci && mkdir -p build/ci
	@$(call ci_steps,$(CI_PREPARE),build/ci/verdicts_0.txt)
	@$(foreach lane,$(CI_LANES),( $(call ci_steps,$(CI_LANE_$(lane)),build/ci/verdicts_$(lane).txt) ) & ) wait
	@cat build/ci/verdicts_*.txt; \
	passed=$$(cat build/ci/verdicts_*.txt | grep -c ' passed$$'); failed=$$(cat build/ci/verdicts_*.txt | grep -c ' FAILED$$'); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$((passed + failed)) -eq $(words $(CI_STEPS))

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

.PHONY: handoff handoff-1.0 handoff-cases signoff ci synth synth-sky130 synth-sizes equiv-placed equiv-synth signoff-function signoff-early \
    signoff-sky130-function signoff-sky130-early model FORCE
