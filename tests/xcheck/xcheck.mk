# Four-state check of the control outputs through the resets

ifndef SIM_RUN
include tools/tools.mk
endif

XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_PERIOD ?= 8.695
XCHECK_TB ?= tests/xcheck/xcheck_tb.sv
XCHECK_RTL := $(shell cat rtl/files.f rtl/ihp/files.f)
XCHECK_NETLIST ?= build/syn/ihp/nce_top.v
XCHECK_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
XCHECK_CHIP_ENABLES ?= 8
XCHECK_SIM = $(SIM_RUN) $(SIM_DEFINE)XCHECK_CHIP_ENABLES=$(XCHECK_CHIP_ENABLES) --top xcheck_tb --seed $(XCHECK_SEED) \
    +period_ns=$(XCHECK_PERIOD) -f

# $(call xcheck_sim,FOLDER,SOURCES)
define xcheck_sim
	@mkdir -p $(1)
	@printf '%s\n' $(XCHECK_MODELS) $(2) $(XCHECK_TB) > $(1)/files.f
	$(XCHECK_SIM) $(1)/files.f > $(1)/sim.log 2>&1 \
	    || { tail -n 30 $(1)/sim.log; echo "xcheck: failed, see $(1)/sim.log"; exit 1; }
	@grep '^xcheck:' $(1)/sim.log
	@grep -q '^xcheck: passed' $(1)/sim.log
	@printed=$$(sed -n 's/^xcheck: core_clk period \([0-9.]*\) ns$$/\1/p' $(1)/sim.log); \
	asked=$$(LC_ALL=C printf '%.3f' $(XCHECK_PERIOD)); \
	test "$$printed" = "$$asked" || { echo "xcheck: the run was asked for $$asked ns, see $(1)/sim.log"; exit 1; }
endef

xcheck: $(XCHECK_NETLIST)
	$(call xcheck_sim,$(XCHECK_DIR)/rtl,$(XCHECK_RTL))
	$(call xcheck_sim,$(XCHECK_DIR)/netlist,$(XCHECK_NETLIST))

# Bad input: cpl_valid without its reset, which must show as unknown
XCHECK_CASE_DIR = $(XCHECK_DIR)/case
XCHECK_CASE_SOURCE ?= rtl/nce_cpl.v

xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	python3 tests/cases/xcheck_drop_reset.py $(XCHECK_CASE_SOURCE) cpl_valid $(XCHECK_CASE_DIR)/nce_cpl.v
	@printf '%s\n' $(XCHECK_MODELS) $(patsubst $(XCHECK_CASE_SOURCE),$(XCHECK_CASE_DIR)/nce_cpl.v,$(XCHECK_RTL)) \
	    $(XCHECK_TB) > $(XCHECK_CASE_DIR)/files.f
	@if $(XCHECK_SIM) $(XCHECK_CASE_DIR)/files.f > $(XCHECK_CASE_DIR)/sim.log 2>&1; then \
	    echo "xcheck-case: the design without the reset passed"; exit 1; fi
	@grep -q '^xcheck: cpl_valid unknown' $(XCHECK_CASE_DIR)/sim.log \
	    || { echo "xcheck-case: failed without an unknown cpl_valid, see $(XCHECK_CASE_DIR)/sim.log"; exit 1; }
	@grep -m 3 '^xcheck: cpl_valid' $(XCHECK_CASE_DIR)/sim.log
	@echo "xcheck-case: the design without the reset failed, as it must"

.PHONY: xcheck xcheck-case
