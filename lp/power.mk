# Power breakdown of release 1.5 and the before-and-after table of release 1.6

LP_POWER_DIR := build/lp-power
LP_POWER_TABLE := lp/power_table.py

# Sign-off folder and final netlist of a level. No prerequisites on purpose:
# the tables read finished levels and never start a layout or a sign-off run,
# and the script fails on any file that is missing.
lp_power_level = build/signoff/$(1)
lp_power_netlist = $(LP_POWER_NETLIST_$(1))
LP_POWER_NETLIST_nce_spares = $(SPARES_DIR)/final.v
LP_POWER_NETLIST_nce_eco2 = $(ECO2_DIR)/final.v
LP_POWER_NETLIST_nce_lp = $(LP_DIR)/final.v

LEVEL_BEFORE ?= nce_eco2
LEVEL_AFTER ?= nce_lp

lp-power-table:
	@mkdir -p $(LP_POWER_DIR)
	PDK_ROOT=$(PDK_ROOT) python3 $(LP_POWER_TABLE) breakdown $(call lp_power_level,nce_eco2) \
	    $(call lp_power_netlist,nce_eco2) > $(LP_POWER_DIR)/breakdown_r15.rst.part \
	    || { rm -f $(LP_POWER_DIR)/breakdown_r15.rst.part; exit 1; }
	@mv $(LP_POWER_DIR)/breakdown_r15.rst.part $(LP_POWER_DIR)/breakdown_r15.rst
	@echo "lp-power-table: $(LP_POWER_DIR)/breakdown_r15.rst"

lp-power-compare:
	@test -n "$(call lp_power_netlist,$(LEVEL_BEFORE))" -a -n "$(call lp_power_netlist,$(LEVEL_AFTER))" \
	    || { echo "lp-power-compare: no final netlist known for $(LEVEL_BEFORE) or $(LEVEL_AFTER)"; exit 1; }
	@mkdir -p $(LP_POWER_DIR)
	PDK_ROOT=$(PDK_ROOT) python3 $(LP_POWER_TABLE) compare \
	    $(call lp_power_level,$(LEVEL_BEFORE)) $(call lp_power_netlist,$(LEVEL_BEFORE)) \
	    $(call lp_power_level,$(LEVEL_AFTER)) $(call lp_power_netlist,$(LEVEL_AFTER)) \
	    > $(LP_POWER_DIR)/compare_$(LEVEL_BEFORE)_$(LEVEL_AFTER).rst.part \
	    || { rm -f $(LP_POWER_DIR)/compare_$(LEVEL_BEFORE)_$(LEVEL_AFTER).rst.part; exit 1; }
	@mv $(LP_POWER_DIR)/compare_$(LEVEL_BEFORE)_$(LEVEL_AFTER).rst.part \
	    $(LP_POWER_DIR)/compare_$(LEVEL_BEFORE)_$(LEVEL_AFTER).rst
	@echo "lp-power-compare: $(LP_POWER_DIR)/compare_$(LEVEL_BEFORE)_$(LEVEL_AFTER).rst"

# Failing cases on copies of release 1.5's power data: a row that does not
# parse, an instance missing from the table, a power_mw that the table does
# not sum to, a netlist that is not there, and a run 1% longer at the same
# energy, which reads lower. Each must stop the script with its own message.
LP_POWER_CASE_DIR := $(LP_POWER_DIR)/cases

# $(call lp_power_case,NAME,LEVEL_DIR,NETLIST,EXPECTED)
define lp_power_case
	@if PDK_ROOT=$(PDK_ROOT) python3 $(LP_POWER_TABLE) breakdown $(2) $(3) \
	    > $(LP_POWER_CASE_DIR)/$(1).rst 2> $(LP_POWER_CASE_DIR)/$(1).log; \
	then echo "lp-power-table-case: $(1) passed, it must fail"; exit 1; fi
	@grep -q "$(4)" $(LP_POWER_CASE_DIR)/$(1).log \
	    || { cat $(LP_POWER_CASE_DIR)/$(1).log; echo "lp-power-table-case: $(1) failed otherwise"; exit 1; }
	@echo "lp-power-table-case: $(1) failed as it must: $$(cat $(LP_POWER_CASE_DIR)/$(1).log)"
endef

lp-power-table-case:
	@rm -rf $(LP_POWER_CASE_DIR)
	@mkdir -p $(LP_POWER_CASE_DIR)
	@for fault in garbled dropped raised; do \
	    python3 tests/cases/lp_power_bad_level.py $(call lp_power_level,nce_eco2) $$fault \
	        $(LP_POWER_CASE_DIR)/$$fault || exit 1; \
	done
	$(call lp_power_case,garbled,$(LP_POWER_CASE_DIR)/garbled,$(call lp_power_netlist,nce_eco2),instances.tsv:[0-9]*: cannot parse)
	$(call lp_power_case,dropped,$(LP_POWER_CASE_DIR)/dropped,$(call lp_power_netlist,nce_eco2),1 of its instances are not in the table)
	$(call lp_power_case,raised,$(LP_POWER_CASE_DIR)/raised,$(call lp_power_netlist,nce_eco2),the power table sums to)
	$(call lp_power_case,missing,$(call lp_power_level,nce_eco2),$(LP_POWER_CASE_DIR)/absent.v,cannot read)
	@python3 tests/cases/lp_power_bad_level.py $(call lp_power_level,nce_eco2) longer $(LP_POWER_CASE_DIR)/longer
	@if PDK_ROOT=$(PDK_ROOT) python3 $(LP_POWER_TABLE) compare $(call lp_power_level,nce_eco2) \
	        $(call lp_power_netlist,nce_eco2) $(LP_POWER_CASE_DIR)/longer $(call lp_power_netlist,nce_eco2) \
	        > $(LP_POWER_CASE_DIR)/longer.rst 2> $(LP_POWER_CASE_DIR)/longer.log; \
	then echo "lp-power-table-case: a run 1% longer passed the comparison, it must fail"; exit 1; fi
	@grep -q "the workload runs" $(LP_POWER_CASE_DIR)/longer.log \
	    || { cat $(LP_POWER_CASE_DIR)/longer.log; echo "lp-power-table-case: longer failed otherwise"; exit 1; }
	@echo "lp-power-table-case: longer failed as it must: $$(cat $(LP_POWER_CASE_DIR)/longer.log)"

.PHONY: lp-power-table lp-power-compare lp-power-table-case
