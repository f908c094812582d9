# Release 1.5's timing cost: every endpoint's slack and every register's clock arrival against release 1.4's

ECO2_COST_DIR := build/eco2-cost
ECO2_COST_REPORT ?= $(ECO2_DIR)/reports/cost.rpt

# Release 1.5's layout and wires
# Either can name another layout's files, which tries the rules before
# release 1.5 is laid out and signed off.
ECO2_COST_DB ?= $(ECO2_DIR)/final.odb
ECO2_COST_WIRES ?= build/signoff/nce_eco2/parasitics

# The fix's own endpoints
# A fix flop's D was tied low in release 1.4, so it is timed in release 1.5
# alone. The bridge's read data registers of bits 2 and 3, which the fix now
# feeds, keep release 1.4's names.
ECO2_COST_FLOPS = $(ECO2_FIX_FLOP_SPARES)
ECO2_COST_ENDPOINTS = $(addsuffix /D,$(ECO2_COST_FLOPS)) u_apb_bridge.answer_rdata[2]/D u_apb_bridge.answer_rdata[3]/D
ECO2_COST_OPTIONS = $(foreach pin,$(ECO2_COST_ENDPOINTS),--fix-endpoint '$(pin)')

# Release 1.4's cost rules, on these levels
# The inner call defines its rules as it reads spares/cost.mk, so release
# 1.5's files are given on its command line. Both databases are made here,
# and the inner call takes them as they stand.
ECO2_COST_DBS = $(sort $(SPARES_DIR)/final.odb $(ECO2_COST_DB))
ECO2_COST = COST_LABEL=eco2-cost COST_DIR=$(ECO2_COST_DIR) COST_BASE=nce_spares COST_NEW=nce_eco2 \
    COST_DB_nce_eco2=$(ECO2_COST_DB) COST_WIRES_nce_eco2=$(ECO2_COST_WIRES) COST_REPORT=$(ECO2_COST_REPORT) \
    COST_OPTIONS="$(ECO2_COST_OPTIONS)" $(addprefix -o ,$(ECO2_COST_DBS))

eco2-cost-flops:
	@test -n "$(ECO2_COST_FLOPS)" || { echo "eco2-cost: eco2/fix_map.csv names no fix flop"; exit 1; }

eco2-cost: eco2-cost-flops $(ECO2_COST_DBS)
	@$(MAKE) --no-print-directory spares-cost $(ECO2_COST)

# A release 1.5 list made from release 1.4's by adding the fix flops' D,
# which must pass, and three doctored copies of it, which must fail: a data
# endpoint dropped, an unused spare flop's D added, and a fix flop's D lost.
ECO2_COST_CASE_DIR = $(ECO2_COST_DIR)/case
ECO2_COST_CASE_SCENE := func_slow
ECO2_COST_CASE_BASE = $(ECO2_COST_DIR)/nce_spares/$(ECO2_COST_CASE_SCENE).txt

# $(call eco2_cost_case,HOW)
eco2_cost_case = rm -rf $(ECO2_COST_CASE_DIR)/$(1) && mkdir -p $(ECO2_COST_CASE_DIR)/$(1) \
    && python3 tests/cases/eco2_cost_endpoint.py $(1) $(ECO2_COST_CASE_BASE) $(ECO2_COST_CASE_DIR)/$(1)/$(ECO2_COST_CASE_SCENE).txt \
        $(foreach pin,$(ECO2_COST_ENDPOINTS),'$(pin)') > $(ECO2_COST_CASE_DIR)/$(1)/expected.txt \
    && python3 spares/cost.py --base nce_spares $(ECO2_COST_DIR)/nce_spares --new case $(ECO2_COST_CASE_DIR)/$(1) \
        $(ECO2_COST_OPTIONS) --report $(ECO2_COST_CASE_DIR)/$(1)/cost.rpt $(ECO2_COST_CASE_SCENE) \
        > $(ECO2_COST_CASE_DIR)/$(1)/cost.log 2>&1

eco2-cost-case: eco2-cost-flops $(SPARES_DIR)/final.odb
	@$(MAKE) --no-print-directory $(ECO2_COST_CASE_BASE) $(ECO2_COST)
	@echo "eco2-cost-case: good"
	@$(call eco2_cost_case,good) \
	    || { tail -n 20 $(ECO2_COST_CASE_DIR)/good/cost.log; echo "eco2-cost-case: the good list failed, so the case shows nothing"; exit 1; }
	@grep '^COST PASS' $(ECO2_COST_CASE_DIR)/good/cost.log
	@for how in dropped added lost; do \
	    echo "eco2-cost-case: $$how"; \
	    if $(call eco2_cost_case,$$how); then echo "eco2-cost-case: the comparison passed the list with $$how"; exit 1; fi; \
	    test -s $(ECO2_COST_CASE_DIR)/$$how/expected.txt \
	        && grep -F -x -f $(ECO2_COST_CASE_DIR)/$$how/expected.txt $(ECO2_COST_CASE_DIR)/$$how/cost.log \
	        && test $$(grep -c '^MISS' $(ECO2_COST_CASE_DIR)/$$how/cost.log) -eq $$(wc -l < $(ECO2_COST_CASE_DIR)/$$how/expected.txt) \
	        && grep -q '^COST FAIL' $(ECO2_COST_CASE_DIR)/$$how/cost.log \
	        || { echo "eco2-cost-case: the list with $$how failed for another reason, see $(ECO2_COST_CASE_DIR)/$$how/cost.log"; exit 1; }; \
	done
	@echo "eco2-cost-case: the comparison failed on the dropped, the added and the lost endpoint, as it must"

.PHONY: eco2-cost-flops eco2-cost eco2-cost-case
