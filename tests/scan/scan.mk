# Scan shift simulation of the routed netlist

ifndef SIM_RUN
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= build/scan-sim
SCAN_CASE_DIR := build/scan-sim/case
SCAN_SEED ?= 1
SCAN_PERIOD ?= 40.0
SCAN_TB ?= tests/scan/scan_tb.sv

# The hold stage writes the routed netlist beside its layout.
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_DIR)/scan_chains_pkg.sv
	@printf '%s\n' $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) \
	    $(IHP_SRAM_VERILOG) $(SCAN_NETLIST) $(SCAN_DIR)/scan_chains_pkg.sv $(SCAN_TB) \
	    > $(SCAN_DIR)/files.f
	$(SIM_RUN) -f $(SCAN_DIR)/files.f --top scan_tb --seed $(SCAN_SEED) +period_ns=$(SCAN_PERIOD) > $(SCAN_DIR)/sim.log 2>&1 \
	    || { tail -n 30 $(SCAN_DIR)/sim.log; echo "scan-sim: failed, see $(SCAN_DIR)/sim.log"; exit 1; }
	@grep 'scan-sim:' $(SCAN_DIR)/sim.log
	@grep -q '^scan-sim: passed' $(SCAN_DIR)/sim.log
	@printed=$$(sed -n 's/^scan-sim: shift period \([0-9.]*\) ns$$/\1/p' $(SCAN_DIR)/sim.log); \
	asked=$$(LC_ALL=C printf '%.3f' $(SCAN_PERIOD)); \
	test "$$printed" = "$$asked" || { echo "scan-sim: the run was asked for $$asked ns, see $(SCAN_DIR)/sim.log"; exit 1; }

# Bad input: two scan connections swapped between chains, which the shift must see
scan-sim-case: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	@mkdir -p $(SCAN_CASE_DIR)
	python3 tests/cases/scan_swap.py $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_CASE_DIR)/final.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim SCAN_NETLIST=$(SCAN_CASE_DIR)/final.v \
	        SCAN_DIR=$(SCAN_CASE_DIR) > $(SCAN_CASE_DIR)/make.log 2>&1; then \
	    echo "scan-sim-case: the swapped netlist passed"; exit 1; fi
	@grep -q 'scan-sim: chain .* expected' $(SCAN_CASE_DIR)/sim.log \
	    || { echo "scan-sim-case: failed without a mismatch, see $(SCAN_CASE_DIR)/sim.log"; exit 1; }
	@grep -m 3 'scan-sim: chain .* expected' $(SCAN_CASE_DIR)/sim.log
	@echo "scan-sim-case: the swapped netlist failed, as it must"

.PHONY: scan-sim scan-sim-case
