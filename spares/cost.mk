# Release 1.4's timing cost: every endpoint's slack and every register's clock arrival against release 1.1's

COST_DIR := build/spares-cost
COST_LABEL ?= spares-cost
COST_SCENES := func_slow func_typ func_fast shift_slow shift_fast

# Levels compared, each with its routed database and sign-off's extracted wires
COST_BASE ?= nce_eco1
COST_NEW ?= nce_spares
COST_DB_nce = $(FLOW_DIR)/final.odb
COST_DB_nce_eco1 = $(ECO1_DIR)/final.odb
COST_DB_nce_spares = $(SPARES_DIR)/final.odb
COST_MAP_nce_spares = $(SPARES_DIR)/spare_map.csv
COST_REPORT ?= $(if $(filter nce_spares,$(COST_NEW)),$(SPARES_DIR)/reports/cost.rpt,$(COST_DIR)/cost_$(COST_BASE)_$(COST_NEW).rpt)

# A level's wires are sign-off's unless COST_WIRES_<level> names another folder.
cost_wires = $(or $(COST_WIRES_$(1)),build/signoff/$(1)/parasitics)/$(notdir $($(2)_PATHS_SPEF))
COST_SPEFS := $(sort $(foreach level,$(COST_BASE) $(COST_NEW),$(foreach corner,slow typ fast,$(call cost_wires,$(level),$(corner)))))

# Sign-off writes the extracted wires, so make can only stop without them
$(COST_SPEFS):
	@echo "$(COST_LABEL): $@ is missing; sign-off's parasitics step writes it, so sign-off must run on $(word 3,$(subst /, ,$@)) first"; exit 1

# $(call cost_session,LEVEL,MODE,CORNER)
define cost_session
$(COST_DIR)/$(1)/$(2)_$(3).txt: $(COST_DB_$(1)) $(call cost_wires,$(1),$(3)) spares/cost.tcl $(FLOW_SDC) $(FLOW_SDC_SHIFT)
	@mkdir -p $$(@D)
	@test $(call cost_wires,$(1),$(3)) -nt $(COST_DB_$(1)) \
	    || { echo "$(COST_LABEL): $(call cost_wires,$(1),$(3)) is older than $(COST_DB_$(1)); run sign-off on $(1) again"; exit 1; }
	@echo "$(COST_LABEL): $(1) $(2) $(3)"
	@COST_DB=$(COST_DB_$(1)) COST_SPEF=$(call cost_wires,$(1),$(3)) COST_MODE=$(2) COST_CORNER=$(3) \
	    COST_LIBS="$($(3)_PATHS_LIBS)" COST_LIST=$$@ $(PNR_RUN) spares/cost.tcl > $$(@D)/$(2)_$(3).log 2>&1 \
	    || { tail -n 20 $$(@D)/$(2)_$(3).log; echo "$(COST_LABEL): $(1) $(2) $(3) failed, see $$(@D)/$(2)_$(3).log"; exit 1; }
endef

$(foreach level,$(sort $(COST_BASE) $(COST_NEW)),$(foreach scene,$(COST_SCENES), \
    $(eval $(call cost_session,$(level),$(word 1,$(subst _, ,$(scene))),$(word 2,$(subst _, ,$(scene)))))))

COST_LISTS = $(foreach level,$(COST_BASE) $(COST_NEW),$(foreach scene,$(COST_SCENES),$(COST_DIR)/$(level)/$(scene).txt))

# Comparison
# The new level's spare flops are the only items allowed on one side alone,
# and only those that its spare map lists. COST_OPTIONS adds the comparison's
# other options, such as a fix's own endpoints.
COST_MAP = $(COST_MAP_$(COST_NEW))
cost_map = $(strip $(if $(COST_MAP),--spare-map $(COST_MAP)) $(COST_OPTIONS))

spares-cost: $(COST_LISTS)
	@if [ -n "$(COST_MAP)" ] && [ ! -f "$(COST_MAP)" ]; then \
	    echo "$(COST_LABEL): $(COST_MAP) is missing, so the spare flops can't be told from lost endpoints (make spares-map)"; exit 1; fi
	@mkdir -p $(dir $(COST_REPORT))
	python3 spares/cost.py --base $(COST_BASE) $(COST_DIR)/$(COST_BASE) --new $(COST_NEW) $(COST_DIR)/$(COST_NEW) \
	    $(cost_map) --report $(COST_REPORT) $(COST_SCENES)

# One endpoint dropped from the new level's list, and one renamed as a
# spare flop that the map does not list: each comparison must fail on it.
COST_CASE_DIR := $(COST_DIR)/case
COST_CASE_SCENE := func_slow

# $(call cost_case,HOW)
define cost_case
	@echo "spares-cost-case: endpoint $(1)"
	@rm -rf $(COST_CASE_DIR)/$(1) && mkdir -p $(COST_CASE_DIR)/$(1)
	@python3 tests/cases/spares_cost_endpoint.py $(1) $(COST_DIR)/$(COST_NEW)/$(COST_CASE_SCENE).txt \
	    $(COST_CASE_DIR)/$(1)/$(COST_CASE_SCENE).txt > $(COST_CASE_DIR)/$(1)/expected.txt
	@if python3 spares/cost.py --base $(COST_BASE) $(COST_DIR)/$(COST_BASE) --new case $(COST_CASE_DIR)/$(1) $(cost_map) \
	    --report $(COST_CASE_DIR)/$(1)/cost.rpt $(COST_CASE_SCENE) > $(COST_CASE_DIR)/$(1)/cost.log 2>&1; \
	then echo "spares-cost-case: the comparison passed a list with an endpoint $(1)"; exit 1; fi
	@grep -F -x -f $(COST_CASE_DIR)/$(1)/expected.txt $(COST_CASE_DIR)/$(1)/cost.log
	@test $$(grep -c '^MISS' $(COST_CASE_DIR)/$(1)/cost.log) -eq $$(wc -l < $(COST_CASE_DIR)/$(1)/expected.txt) \
	    || { echo "spares-cost-case: other misses than the $(1) endpoint's, see $(COST_CASE_DIR)/$(1)/cost.log"; exit 1; }
	@grep -q '^COST FAIL' $(COST_CASE_DIR)/$(1)/cost.log
endef

spares-cost-case: $(COST_DIR)/$(COST_BASE)/$(COST_CASE_SCENE).txt $(COST_DIR)/$(COST_NEW)/$(COST_CASE_SCENE).txt
	$(call cost_case,dropped)
	$(call cost_case,renamed)
	@echo "spares-cost-case: the comparison failed on the dropped and the renamed endpoint, as it must"

.PHONY: spares-cost spares-cost-case
