# Bench checks of release 1.1 on the patched tree

# The bench at 8 and 32 dies on the patched RTL and bench
ECO1_SIZES_DIR := $(ECO1_DIR)/bench-sizes

eco1-bench-sizes: $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes SIZES_DIR=$(ECO1_SIZES_DIR) SIZES_RUNS=$(ECO1_SRC)/tb/runs.txt \
	    SIZES_SOURCES="$(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
	    $$(cat $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f $(ECO1_SRC)/tb/files.f | sed 's#^#$(ECO1_SRC)/#')"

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
