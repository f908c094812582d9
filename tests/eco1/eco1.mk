# Bench checks of release 1.1 on the patched tree

# The bench at 8 and 32 dies on the patched RTL and bench
ECO1_SIZES_DIR := $(ECO1_DIR)/bench-sizes

# The patched tree's file lists are those of the released one, so they are read from it.
ECO1_BENCH_SOURCES = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
                     $(addprefix $(ECO1_SRC)/,$(shell cat rtl/files.f rtl/ihp/files.f tb/files.f))

eco1-bench-sizes: $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes SIZES_DIR=$(ECO1_SIZES_DIR) SIZES_RUNS=$(ECO1_SRC)/tb/runs.txt \
	    SIZES_SOURCES="$(ECO1_BENCH_SOURCES)"

.PHONY: eco1-bench-sizes

# Bad input: a polarity wrapper that no longer matches release 1.0's
# registers, which the plan must refuse
ECO1_CASE_DIR := $(ECO1_DIR)/cases

eco1-plan-case: $(ECO1_DIR)/edits.tcl
	@mkdir -p $(ECO1_CASE_DIR)
	python3 tests/cases/eco1_stale_wrapper.py $(ECO1_DIR)/patch/nce_eco1_stored.v $(ECO1_CASE_DIR)/stale_wrapper.v
	@if python3 eco/eco1_plan.py $(FLOW_DIR)/final.v $(ECO1_DIR)/patch/nce_eco1_logic.v $(ECO1_CASE_DIR)/stale_wrapper.v \
	        $(ECO1_CASE_DIR)/edits.tcl $(ECO1_CASE_DIR)/plan.rpt > $(ECO1_CASE_DIR)/plan.log 2>&1; then \
	    echo "eco1-plan-case: the plan took a stale wrapper"; exit 1; fi
	@grep -q "does not match the start netlist's register polarities" $(ECO1_CASE_DIR)/plan.log \
	    || { echo "eco1-plan-case: failed otherwise, see $(ECO1_CASE_DIR)/plan.log"; exit 1; }
	@cat $(ECO1_CASE_DIR)/plan.log
	@echo "eco1-plan-case: the stale wrapper was refused, as it must be"

.PHONY: eco1-plan-case

# $(call bench_period_check,NAME,LOG,PERIOD) prints the core_clk period of the bench's first note
# and stops unless it is the period asked for
bench_period_check = printed=$$(sed -n 's/^\[[0-9.]* ns\] run .* dies, core_clk period \([0-9.]*\) ns$$/\1/p' $(2) | head -n 1); \
    asked=$$(LC_ALL=C printf '%.3f' $(3)); echo "$(1): core_clk period $${printed:-missing} ns"; \
    test "$$printed" = "$$asked" || { echo "$(1): the run was asked for $$asked ns, see $(2)"; exit 1; }

# The races run's check on where its aimed PHY reset lands, seen to fail: +reset_shift moves the
# resets four core cycles off their aim, and the target passes only if the run then fails with
# that check's message and no other error.
ECO1_GUARD_DIR := $(ECO1_DIR)/races-guard
ECO1_GUARD_MESSAGE := the aimed reset no longer lands as the resumed data-out is written
ECO1_GUARD_PERIOD ?= 8.695

# $(call races_guard_case,NAME,FOLDER,SOURCES,PERIOD)
define races_guard_case
	@mkdir -p $(2)
	@printf '%s\n' $(3) > $(2)/files.f
	@timeout 300 $(SIM_BENCH) -f $(2)/files.f --top nce_tb --seed 1 +test=races +reset_shift=4 +period_ns=$(4) \
	    > $(2)/races.log 2>&1; echo "$(1): the simulator exited with $$?"
	@$(call bench_period_check,$(1),$(2)/races.log,$(4))
	@grep -q '^BENCH FAIL' $(2)/races.log \
	    || { echo "$(1): the run with its resets off their aim did not fail, see $(2)/races.log"; exit 1; }
	@test "$$(grep -c 'ERROR' $(2)/races.log)" -eq 1 && grep 'ERROR' $(2)/races.log | grep -q '$(ECO1_GUARD_MESSAGE)' \
	    || { echo "$(1): the run failed otherwise than by the landing check, see $(2)/races.log"; exit 1; }
	@grep 'ERROR' $(2)/races.log
	@echo "$(1): the landing check failed, as it must"
endef

eco1-races-guard-case: $(ECO1_SRC)/.patched
	$(call races_guard_case,eco1-races-guard-case,$(ECO1_GUARD_DIR),$(ECO1_BENCH_SOURCES),$(ECO1_GUARD_PERIOD))

.PHONY: eco1-races-guard-case
