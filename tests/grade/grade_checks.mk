# Own checks of the 130 MHz grade: release 1.1's function and bench at the grade's core_clk period

GRADE_DIR ?= build/130mhz
GRADE_PERIOD ?= 7.692
GRADE_SETTINGS ?= grade/settings.tcl
GRADE_SDC ?= constraints/nce_130mhz_func.sdc

# Products of the grade's layout
GRADE_SYNTH_NETLIST ?= $(GRADE_DIR)/syn/nce_top.v
GRADE_FINAL_NETLIST ?= $(GRADE_DIR)/final.v
GRADE_CHAIN_LIST ?= $(GRADE_DIR)/scan_chains.txt
GRADE_SCAN_DEF ?= $(GRADE_DIR)/3_scan.def
GRADE_FINAL_DEF ?= $(GRADE_DIR)/final.def

# Release 1.1's bench on the patched tree
GRADE_BENCH_SOURCES ?= $(ECO1_BENCH_SOURCES)
GRADE_SIZES_RUNS ?= $(ECO1_SRC)/tb/runs.txt

GRADE_SCAN_DIR ?= $(GRADE_DIR)/scan-sim
GRADE_XCHECK_DIR ?= $(GRADE_DIR)/xcheck
GRADE_FLOOR_DIR ?= $(GRADE_DIR)/floorplan-check
GRADE_SIZES_DIR ?= $(GRADE_DIR)/bench-sizes
GRADE_RACES_DIR ?= $(GRADE_DIR)/races
GRADE_GUARD_DIR ?= $(GRADE_DIR)/races-guard
GRADE_PERIOD_CASE_DIR ?= $(GRADE_DIR)/period-case

# Scan shift through every chain of the final netlist, at the grade's core period like its other
# checks. The tester shifts at 40 ns, but the netlist runs without delays, so the period sets only
# the stimulus timing.
GRADE_SHIFT_PERIOD ?= $(GRADE_PERIOD)

130mhz-scan-sim: $(GRADE_FINAL_NETLIST) $(GRADE_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(GRADE_FINAL_NETLIST) SCAN_CHAIN_LIST=$(GRADE_CHAIN_LIST) \
	    SCAN_DIR=$(GRADE_SCAN_DIR) SCAN_PERIOD=$(GRADE_SHIFT_PERIOD)

# Four-state reset check on the patched RTL and the grade's synthesized netlist
130mhz-xcheck: $(GRADE_SYNTH_NETLIST) $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(GRADE_SYNTH_NETLIST) XCHECK_DIR=$(GRADE_XCHECK_DIR) \
	    XCHECK_RTL="$(ECO1_RTL_IHP)" XCHECK_PERIOD=$(GRADE_PERIOD)

# Floorplan and scan targets. The outline is release 1.1's, so the settings' utilization sizes
# nothing, and the measured starting utilization and every other target hold as for release 1.0.
GRADE_FLOOR_SDC ?= $(GRADE_SDC)

130mhz-floorplan-check: $(GRADE_SCAN_DEF) $(GRADE_FINAL_DEF)
	@mkdir -p $(GRADE_FLOOR_DIR)
	@rc=0; FLOW_SETTINGS=$(GRADE_SETTINGS) FLOW_SDC=$(GRADE_FLOOR_SDC) FLOOR_DEF=$(GRADE_SCAN_DEF) PLACED_DEF=$(GRADE_FINAL_DEF) \
	    FLOOR_PERIOD=$(GRADE_PERIOD) FLOOR_OUTLINE=fixed openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
	    > $(GRADE_FLOOR_DIR)/check.log 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(GRADE_FLOOR_DIR)/check.log; exit $$rc

# The bench at 8 and 32 dies. Use make -j 3 to run three at a time.
130mhz-bench-sizes: $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes SIZES_DIR=$(GRADE_SIZES_DIR) SIZES_RUNS=$(GRADE_SIZES_RUNS) \
	    SIZES_SOURCES="$(GRADE_BENCH_SOURCES)" SIZES_PERIOD=$(GRADE_PERIOD)

# The races run alone at 16 dies, with the figure of its PHY reset landing check
GRADE_LANDING := PHY resets as a page resumes: resume

130mhz-races: $(ECO1_SRC)/.patched
	@mkdir -p $(GRADE_RACES_DIR)
	@printf '%s\n' $(GRADE_BENCH_SOURCES) > $(GRADE_RACES_DIR)/files.f
	@log=$(GRADE_RACES_DIR)/races.log; rc=0; \
	timeout 300 $(SIM_BENCH) -f $(GRADE_RACES_DIR)/files.f --top nce_tb --seed 1 +test=races +period_ns=$(GRADE_PERIOD) \
	    > $$log 2>&1 || rc=$$?; \
	echo "130mhz-races: the simulator exited with $$rc"; \
	$(call bench_period_check,130mhz-races,$$log,$(GRADE_PERIOD)); \
	grep -F '$(GRADE_LANDING)' $$log || { echo "130mhz-races: no landing figure, see $$log"; exit 1; }; \
	grep 'ERROR' $$log; \
	test "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" -a $$rc -eq 0 \
	    || { echo "130mhz-races: no BENCH PASS, see $$log"; exit 1; }; \
	echo "130mhz-races: BENCH PASS"

# The landing check seen to fail at the grade's period, as eco1-races-guard-case
130mhz-races-guard-case: $(ECO1_SRC)/.patched
	$(call races_guard_case,130mhz-races-guard-case,$(GRADE_GUARD_DIR),$(GRADE_BENCH_SOURCES),$(GRADE_PERIOD))

# Bad inputs: each check must fail when its log gives another period than the one asked for.
# The bench gets a run list line that sets +period_ns itself, beside the same run without it. The
# reset check, the races run and the scan shift get a copy of their testbench that no longer reads
# the period, and so runs at its default. The scan shift is asked for 20 ns, since its default is
# the grade's shift period. The floorplan check reads the released constraints (8.695 ns).
130mhz-period-case: $(ECO1_SRC)/.patched
	@mkdir -p $(GRADE_PERIOD_CASE_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-sizes BENCH_SIZES=8 \
	        SIZES_RUNS=tests/cases/period_runs.txt SIZES_DIR=$(GRADE_PERIOD_CASE_DIR)/bench \
	        SIZES_SOURCES="$(GRADE_BENCH_SOURCES)" SIZES_PERIOD=$(GRADE_PERIOD) > $(GRADE_PERIOD_CASE_DIR)/bench.log 2>&1; then \
	    echo "130mhz-period-case: the bench run at another period passed"; exit 1; fi
	@grep -Eq '^bench-sizes:  8 dies, registers-period_ns8\.695 +FAIL core_clk period 8\.695 ns, not ' \
	        $(GRADE_PERIOD_CASE_DIR)/bench.log \
	    && grep -Eq '^bench-sizes:  8 dies, registers +PASS$$' $(GRADE_PERIOD_CASE_DIR)/bench.log \
	    || { echo "130mhz-period-case: the bench failed otherwise, see $(GRADE_PERIOD_CASE_DIR)/bench.log"; exit 1; }
	@grep '^bench-sizes:' $(GRADE_PERIOD_CASE_DIR)/bench.log

	python3 tests/cases/period_ignored.py tests/xcheck/xcheck_tb.sv $(GRADE_PERIOD_CASE_DIR)/xcheck_tb.sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) 130mhz-xcheck \
	        XCHECK_TB=$(GRADE_PERIOD_CASE_DIR)/xcheck_tb.sv GRADE_XCHECK_DIR=$(GRADE_PERIOD_CASE_DIR)/xcheck \
	        > $(GRADE_PERIOD_CASE_DIR)/xcheck.log 2>&1; then \
	    echo "130mhz-period-case: the reset check at another period passed"; exit 1; fi
	@grep '^xcheck: core_clk period 8\.695 ns' $(GRADE_PERIOD_CASE_DIR)/xcheck.log \
	    && grep '^xcheck: the run was asked for ' $(GRADE_PERIOD_CASE_DIR)/xcheck.log \
	    || { echo "130mhz-period-case: the reset check failed otherwise, see $(GRADE_PERIOD_CASE_DIR)/xcheck.log"; exit 1; }

	python3 tests/cases/period_ignored.py $(ECO1_SRC)/tb/nce_tb.sv $(GRADE_PERIOD_CASE_DIR)/nce_tb.sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) 130mhz-races GRADE_RACES_DIR=$(GRADE_PERIOD_CASE_DIR)/races \
	        GRADE_BENCH_SOURCES="$(patsubst $(ECO1_SRC)/tb/nce_tb.sv,$(GRADE_PERIOD_CASE_DIR)/nce_tb.sv,$(GRADE_BENCH_SOURCES))" \
	        > $(GRADE_PERIOD_CASE_DIR)/races.log 2>&1; then \
	    echo "130mhz-period-case: the races run at another period passed"; exit 1; fi
	@grep '^130mhz-races: core_clk period 8\.695 ns' $(GRADE_PERIOD_CASE_DIR)/races.log \
	    && grep '^130mhz-races: the run was asked for ' $(GRADE_PERIOD_CASE_DIR)/races.log \
	    || { echo "130mhz-period-case: the races run failed otherwise, see $(GRADE_PERIOD_CASE_DIR)/races.log"; exit 1; }

	python3 tests/cases/period_ignored.py tests/scan/scan_tb.sv $(GRADE_PERIOD_CASE_DIR)/scan_tb.sv
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) 130mhz-scan-sim GRADE_SHIFT_PERIOD=20.0 \
	        SCAN_TB=$(GRADE_PERIOD_CASE_DIR)/scan_tb.sv GRADE_SCAN_DIR=$(GRADE_PERIOD_CASE_DIR)/scan \
	        > $(GRADE_PERIOD_CASE_DIR)/scan.log 2>&1; then \
	    echo "130mhz-period-case: the scan shift at another period passed"; exit 1; fi
	@grep '^scan-sim: shift period 40\.000 ns' $(GRADE_PERIOD_CASE_DIR)/scan.log \
	    && grep '^scan-sim: the run was asked for 20\.000 ns' $(GRADE_PERIOD_CASE_DIR)/scan.log \
	    || { echo "130mhz-period-case: the scan shift failed otherwise, see $(GRADE_PERIOD_CASE_DIR)/scan.log"; exit 1; }

	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) 130mhz-floorplan-check GRADE_FLOOR_SDC=constraints/nce_func.sdc \
	        GRADE_FLOOR_DIR=$(GRADE_PERIOD_CASE_DIR)/floorplan > $(GRADE_PERIOD_CASE_DIR)/floorplan.log 2>&1; then \
	    echo "130mhz-period-case: the floorplan check on other constraints passed"; exit 1; fi
	@test "$$(grep -c '^MISS' $(GRADE_PERIOD_CASE_DIR)/floorplan/check.log)" -eq 1 \
	    && grep '^MISS core_clk period 8\.695 ns in constraints/nce_func\.sdc, target ' $(GRADE_PERIOD_CASE_DIR)/floorplan/check.log \
	    || { echo "130mhz-period-case: the floorplan check failed otherwise, see $(GRADE_PERIOD_CASE_DIR)/floorplan/check.log"; exit 1; }
	@echo "130mhz-period-case: every check failed on a run at another period, as it must"

130mhz-own-checks: 130mhz-scan-sim 130mhz-xcheck 130mhz-floorplan-check 130mhz-bench-sizes 130mhz-races
130mhz-own-check-cases: 130mhz-races-guard-case 130mhz-period-case

.PHONY: 130mhz-scan-sim 130mhz-xcheck 130mhz-floorplan-check 130mhz-bench-sizes 130mhz-races 130mhz-races-guard-case \
    130mhz-period-case 130mhz-own-checks 130mhz-own-check-cases
