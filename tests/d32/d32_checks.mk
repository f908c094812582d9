# Own checks of the 32-die derivative, at its own size of 32 dies and 16 entries a die

D32_SYNTH_NETLIST ?= $(D32_DIR)/syn/ihp/nce_top.v
D32_FINAL_NETLIST ?= $(D32_DIR)/final.v
D32_CHAIN_LIST ?= $(D32_DIR)/scan_chains.txt

# The patched tree's file lists differ from the released ones, so they are read from the tree
# when a recipe runs, after make d32-src has written it.
D32_RTL_IHP = $(addprefix $(D32_SRC)/,$(shell cat $(D32_SRC)/rtl/files.f $(D32_SRC)/rtl/ihp/files.f))
D32_BENCH_SOURCES = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
                    $(addprefix $(D32_SRC)/,$(shell cat $(D32_SRC)/rtl/files.f $(D32_SRC)/rtl/ihp/files.f $(D32_SRC)/tb/files.f))

# Every run of the patched tree's list at 32, 16 and 8 dies, each size with its own default depth
# (16, 16 and 32 a die). Sign-off's bench takes at most 12 runs, so it leaves out random, which
# runs here. Use make -j 3 to run three at a time.
D32_BENCH_SIZES ?= 32 16 8

d32-bench-sizes: $(D32_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes BENCH_SIZES="$(D32_BENCH_SIZES)" SIZES_DIR=$(D32_DIR)/bench-sizes \
	    SIZES_RUNS=$(D32_SRC)/tb/runs.txt SIZES_SOURCES="$(D32_BENCH_SOURCES)"

# Scan shift through every chain of the final netlist, and the same with two chains crossed
d32-scan-sim: $(D32_FINAL_NETLIST) $(D32_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(D32_FINAL_NETLIST) SCAN_CHAIN_LIST=$(D32_CHAIN_LIST) \
	    SCAN_DIR=$(D32_DIR)/scan-sim

d32-scan-sim-case: $(D32_FINAL_NETLIST) $(D32_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim-case SCAN_NETLIST=$(D32_FINAL_NETLIST) SCAN_CHAIN_LIST=$(D32_CHAIN_LIST) \
	    SCAN_CASE_DIR=$(D32_DIR)/scan-sim-case

# Four-state reset check on the derivative's RTL and synthesized netlist, with its 16 chip
# enables, and the same RTL with cpl_valid's reset taken out
d32-xcheck: $(D32_SYNTH_NETLIST) $(D32_SRC)/.patched
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(D32_SYNTH_NETLIST) XCHECK_DIR=$(D32_DIR)/xcheck \
	    XCHECK_RTL="$(D32_RTL_IHP)" XCHECK_CHIP_ENABLES=16

d32-xcheck-case: $(D32_SRC)/.patched
	@$(MAKE) --no-print-directory xcheck-case XCHECK_DIR=$(D32_DIR)/xcheck XCHECK_RTL="$(D32_RTL_IHP)" \
	    XCHECK_CASE_SOURCE=$(D32_SRC)/rtl/nce_cpl.v XCHECK_CHIP_ENABLES=16

# The races run alone, with the figure of its PHY reset landing check, and the same check seen to
# fail with the resets moved off their aim
D32_RACES_DIR := $(D32_DIR)/races
D32_LANDING := PHY resets as a page resumes: resume
D32_PERIOD := 8.695

d32-races: $(D32_SRC)/.patched
	@mkdir -p $(D32_RACES_DIR)
	@printf '%s\n' $(D32_BENCH_SOURCES) > $(D32_RACES_DIR)/files.f
	@log=$(D32_RACES_DIR)/races.log; rc=0; \
	timeout 300 $(SIM_BENCH) -f $(D32_RACES_DIR)/files.f --top nce_tb --seed 1 +test=races +period_ns=$(D32_PERIOD) \
	    > $$log 2>&1 || rc=$$?; \
	echo "d32-races: the simulator exited with $$rc"; \
	grep -q '\] run races, seed 1, 32 dies,' $$log || { echo "d32-races: the run was not at 32 dies, see $$log"; exit 1; }; \
	$(call bench_period_check,d32-races,$$log,$(D32_PERIOD)); \
	grep -F '$(D32_LANDING)' $$log || { echo "d32-races: no landing figure, see $$log"; exit 1; }; \
	grep 'ERROR' $$log; \
	test "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" -a $$rc -eq 0 \
	    || { echo "d32-races: no BENCH PASS, see $$log"; exit 1; }; \
	echo "d32-races: BENCH PASS"

d32-races-guard-case: $(D32_SRC)/.patched
	$(call races_guard_case,d32-races-guard-case,$(D32_DIR)/races-guard,$(D32_BENCH_SOURCES),$(D32_PERIOD))

d32-own-checks: d32-scan-sim d32-xcheck d32-floorplan-check d32-races d32-bench-sizes
d32-own-check-cases: d32-scan-sim-case d32-xcheck-case d32-floorplan-check-case d32-races-guard-case

.PHONY: d32-bench-sizes d32-scan-sim d32-scan-sim-case d32-xcheck d32-xcheck-case d32-races d32-races-guard-case d32-own-checks \
    d32-own-check-cases
