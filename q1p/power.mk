# Power of release 1.7, and its before-and-after table against release 1.6

Q1P_POWER_DIR := build/q1p-checks/power
Q1P_POWER_TABLE := q1p/power_table.py

# The run's energy is also spread over release 1.6's run, so that a longer run
# cannot read lower against the specification's limit.
Q1P_POWER_REFERENCE_NS := 1409328.7
Q1P_POWER_LIMIT_MW := 12.0
Q1P_POWER_RUN = PDK_ROOT=$(PDK_ROOT) python3 $(Q1P_POWER_TABLE) --reference-ns $(Q1P_POWER_REFERENCE_NS) \
    --limit-mw $(Q1P_POWER_LIMIT_MW)

# Like release 1.6's tables, these read finished levels only and never start
# a layout or a sign-off run.
Q1P_POWER_LEVEL ?= build/signoff/nce_q1p
Q1P_POWER_NETLIST ?= $(Q1P_DIR)/final.v
Q1P_POWER_BEFORE := $(call lp_power_level,nce_lp)
Q1P_POWER_BEFORE_NETLIST := $(call lp_power_netlist,nce_lp)

q1p-power-table:
	@mkdir -p $(Q1P_POWER_DIR)
	$(Q1P_POWER_RUN) breakdown $(Q1P_POWER_LEVEL) $(Q1P_POWER_NETLIST) > $(Q1P_POWER_DIR)/breakdown.rst.part \
	    || { rm -f $(Q1P_POWER_DIR)/breakdown.rst.part; exit 1; }
	@mv $(Q1P_POWER_DIR)/breakdown.rst.part $(Q1P_POWER_DIR)/breakdown.rst
	@awk '/^Workload energy$$/ {show = 1} show {print} show && /^$$/ && ++blank == 2 {exit}' $(Q1P_POWER_DIR)/breakdown.rst
	@echo "q1p-power-table: $(Q1P_POWER_DIR)/breakdown.rst"

q1p-power-compare:
	@mkdir -p $(Q1P_POWER_DIR)
	$(Q1P_POWER_RUN) compare $(Q1P_POWER_BEFORE) $(Q1P_POWER_BEFORE_NETLIST) $(Q1P_POWER_LEVEL) $(Q1P_POWER_NETLIST) \
	    > $(Q1P_POWER_DIR)/compare.rst.part || { rm -f $(Q1P_POWER_DIR)/compare.rst.part; exit 1; }
	@mv $(Q1P_POWER_DIR)/compare.rst.part $(Q1P_POWER_DIR)/compare.rst
	@echo "q1p-power-compare: $(Q1P_POWER_DIR)/compare.rst"

# Failing cases on copies of release 1.6's power data: a run 10% longer than
# one that spends 1% over the limit across the reference run, whose power_mw
# reads lower than release 1.6's, and a run with its energy alone raised 1%,
# which no longer agrees with power_mw.
Q1P_POWER_CASE_DIR := $(Q1P_POWER_DIR)/cases

# $(call q1p_power_case,NAME,EXPECTED)
q1p_comma := ,
define q1p_power_case
	@python3 tests/cases/q1p_power_longer.py $(Q1P_POWER_BEFORE) $(1) $(Q1P_POWER_REFERENCE_NS) $(Q1P_POWER_LIMIT_MW) \
	    $(Q1P_POWER_CASE_DIR)/$(1)
	@if $(Q1P_POWER_RUN) breakdown $(Q1P_POWER_CASE_DIR)/$(1) $(Q1P_POWER_BEFORE_NETLIST) \
	    > $(Q1P_POWER_CASE_DIR)/$(1).rst 2> $(Q1P_POWER_CASE_DIR)/$(1).log; \
	then echo "q1p-power-table-case: $(1) passed, it must fail"; exit 1; fi
	@grep -q "$(2)" $(Q1P_POWER_CASE_DIR)/$(1).log \
	    || { cat $(Q1P_POWER_CASE_DIR)/$(1).log; echo "q1p-power-table-case: $(1) failed otherwise"; exit 1; }
	@echo "q1p-power-table-case: $(1) failed as it must: $$(cat $(Q1P_POWER_CASE_DIR)/$(1).log)"
endef

# $(call q1p_power_compare_case,NAME,BEFORE,AFTER,EXPECTED)
define q1p_power_compare_case
	@if $(Q1P_POWER_RUN) compare $(2) $(Q1P_POWER_BEFORE_NETLIST) $(3) $(Q1P_POWER_BEFORE_NETLIST) \
	    > $(Q1P_POWER_CASE_DIR)/$(1).rst 2> $(Q1P_POWER_CASE_DIR)/$(1).log; \
	then echo "q1p-power-table-case: $(1) passed the comparison, it must fail"; exit 1; fi
	@grep -q "$(4)" $(Q1P_POWER_CASE_DIR)/$(1).log \
	    || { cat $(Q1P_POWER_CASE_DIR)/$(1).log; echo "q1p-power-table-case: $(1) failed otherwise"; exit 1; }
	@echo "q1p-power-table-case: $(1) failed as it must: $$(cat $(Q1P_POWER_CASE_DIR)/$(1).log)"
endef

# The comparison must also refuse the longer run as release 1.7's, and as
# release 1.6's, whose run is the reference.
q1p-power-table-case:
	@rm -rf $(Q1P_POWER_CASE_DIR)
	@mkdir -p $(Q1P_POWER_CASE_DIR)
	$(call q1p_power_case,longer,ns is [0-9.]* mW$(q1p_comma) above $(Q1P_POWER_LIMIT_MW) mW)
	$(call q1p_power_case,energy,workload_energy_nj over workload_ns is [0-9.]* mW$(q1p_comma) power_mw is)
	$(call q1p_power_compare_case,compare-longer,$(Q1P_POWER_BEFORE),$(Q1P_POWER_CASE_DIR)/longer,above $(Q1P_POWER_LIMIT_MW) mW)
	$(call q1p_power_compare_case,compare-reference,$(Q1P_POWER_CASE_DIR)/longer,$(Q1P_POWER_BEFORE),the reference is $(Q1P_POWER_REFERENCE_NS) ns)

.PHONY: q1p-power-table q1p-power-compare q1p-power-table-case
