# Release 1.4: spare cell clusters in release 1.1's routed layout

SPARES_DIR := build/spares
SPARES_START := $(ECO1_DIR)/final.odb
SPARES_START_DEF := $(ECO1_DIR)/final.def
SPARES_PLAN_REACH ?= 145

# Hold slack of release 1.1's registers, which the plan keeps clear of
$(eval $(call content_sum,spares-hold,spares/hold_margin.tcl flow/load.tcl flow/scenes.tcl $(FLOW_SETTINGS) \
    $(FLOW_SDC) $(FLOW_SDC_SHIFT) $(SUMS)/eco1-final.sum))
$(SUMS)/spares-hold.sum: $(SUMS)/eco1-final.sum

$(SPARES_DIR)/hold_margin.txt: $(SUMS)/spares-hold.sum | $(ECO1_DIR)/final.odb
	$(call spares_stage_script,hold,spares/hold_margin.tcl)

# Plan, from release 1.1's final DEF
$(eval $(call content_sum,spares-plan,spares/plan.py spares/layout.py $(SUMS)/eco1-final.sum $(SPARES_DIR)/hold_margin.txt))
$(SUMS)/spares-plan.sum: $(SUMS)/eco1-final.sum $(SPARES_DIR)/hold_margin.txt

$(SPARES_DIR)/plan.tcl: $(SUMS)/spares-plan.sum | $(ECO1_DIR)/final.odb
	@mkdir -p $(SPARES_DIR)/reports
	python3 spares/plan.py $(SPARES_START_DEF) $@ $(SPARES_DIR)/reports/plan.rpt --plan-reach $(SPARES_PLAN_REACH) \
	    --hold $(SPARES_DIR)/hold_margin.txt

# Layout stages, each from the one before
SPARES_COMMON := flow/load.tcl flow/scenes.tcl $(FLOW_SETTINGS) $(FLOW_SDC) $(FLOW_SDC_SHIFT)
$(eval $(call content_sum,spares-edit,$(SPARES_DIR)/plan.tcl spares/spares_edit.tcl $(SPARES_COMMON)))
$(eval $(call content_sum,spares-route,$(SUMS)/spares-edit.sum spares/spares_route.tcl $(SPARES_COMMON)))
$(eval $(call content_sum,spares-final,$(SUMS)/spares-route.sum spares/spares_final.tcl $(SPARES_COMMON)))
$(eval $(call content_sum,spares-gds,$(SUMS)/spares-final.sum flow/gds.py))
$(eval $(call content_sum,spares-map,$(SUMS)/spares-final.sum spares/spare_map.py spares/layout.py))

$(SUMS)/spares-edit.sum: $(SPARES_DIR)/plan.tcl
$(SUMS)/spares-route.sum: $(SUMS)/spares-edit.sum
$(SUMS)/spares-final.sum: $(SUMS)/spares-route.sum
$(SUMS)/spares-gds.sum: $(SUMS)/spares-final.sum
$(SUMS)/spares-map.sum: $(SUMS)/spares-final.sum

# $(call spares_stage_script,NAME,SCRIPT)
define spares_stage_script
	@mkdir -p $(SPARES_DIR)/logs
	@echo "spares: $(1)"
	@SPARES_DIR=$(SPARES_DIR) SPARES_START=$(SPARES_START) $(PNR_RUN) $(2) > $(SPARES_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(SPARES_DIR)/logs/$(1).log; echo "spares: $(1) failed, see $(SPARES_DIR)/logs/$(1).log"; exit 1; }
endef

spares_stage = $(call spares_stage_script,$(1),spares/spares_$(1).tcl)

$(SPARES_DIR)/spares_1_edit.odb: $(SUMS)/spares-edit.sum | $(ECO1_DIR)/final.odb
	$(call spares_stage,edit)

$(SPARES_DIR)/spares_2_route.odb: $(SUMS)/spares-route.sum | $(SPARES_DIR)/spares_1_edit.odb
	$(call spares_stage,route)

$(SPARES_DIR)/final.odb: $(SUMS)/spares-final.sum | $(SPARES_DIR)/spares_2_route.odb
	$(call spares_stage,final)

$(SPARES_DIR)/final.def $(SPARES_DIR)/final.v: $(SPARES_DIR)/final.odb

$(SPARES_DIR)/final.gds: $(SUMS)/spares-gds.sum | $(SPARES_DIR)/final.odb
	@echo "spares: gds"
	@FLOW_DIR=$(SPARES_DIR) $(PYTHON_EXE) flow/gds.py > $(SPARES_DIR)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(SPARES_DIR)/logs/gds.log; echo "spares: gds failed, see $(SPARES_DIR)/logs/gds.log"; exit 1; }

# Spare map, from the final DEF
$(SPARES_DIR)/spare_map.csv: $(SUMS)/spares-map.sum | $(SPARES_DIR)/final.odb
	python3 spares/spare_map.py $(SPARES_DIR)/final.def $(SPARES_DIR)/spare_map.csv $(SPARES_DIR)/spare_clusters.csv

$(SPARES_DIR)/spare_clusters.csv: $(SPARES_DIR)/spare_map.csv

spares-plan: $(SPARES_DIR)/plan.tcl
spares-edit: $(SPARES_DIR)/spares_1_edit.odb
spares-route: $(SPARES_DIR)/spares_2_route.odb
spares-layout: $(SPARES_DIR)/final.odb
spares-gds: $(SPARES_DIR)/final.gds
spares-map: $(SPARES_DIR)/spare_map.csv

.PHONY: spares-plan spares-edit spares-route spares-layout spares-gds spares-map

# Picture of the clusters, committed as doc/spares.png
$(SPARES_DIR)/spares.png: $(SUMS)/spares-final.sum spares/spares_picture.py flow/placement_picture.py | $(SPARES_DIR)/final.odb
	$(PYTHON_EXE) spares/spares_picture.py $(SPARES_DIR)/final.def $@ > $(SPARES_DIR)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(SPARES_DIR)/logs/picture.log; exit 1; }

spares-picture: $(SPARES_DIR)/spares.png

.PHONY: spares-picture

# The spare map is committed with its generator, for the hand-off; the
# committed copy must be the one that the final DEF gives
SPARES_MAP_COMMITTED ?= spares

spares-map-check: $(SPARES_DIR)/spare_map.csv
	@for file in spare_map.csv spare_clusters.csv; do \
	    cmp -s $(SPARES_MAP_COMMITTED)/$$file $(SPARES_DIR)/$$file \
	        || { echo "spares-map-check: $(SPARES_MAP_COMMITTED)/$$file differs from $(SPARES_DIR)/$$file (make spares-map, then copy it)"; exit 1; }; \
	done
	@echo "spares-map-check: the committed spare map is the final DEF's"

.PHONY: spares-map-check

# The map's generator must fail on a spare input taken off its tie net, and
# the committed map check on a copy that differs from the built one
SPARES_MAP_CASE_DIR := build/spares-map-case

spares-map-case: $(SPARES_DIR)/spare_map.csv
	@mkdir -p $(SPARES_MAP_CASE_DIR)
	@python3 tests/cases/spares_untie.py $(SPARES_DIR)/final.def $(SPARES_MAP_CASE_DIR)/untied.def > $(SPARES_MAP_CASE_DIR)/pin.txt
	@if python3 spares/spare_map.py $(SPARES_MAP_CASE_DIR)/untied.def $(SPARES_MAP_CASE_DIR)/map.csv \
	    $(SPARES_MAP_CASE_DIR)/clusters.csv > $(SPARES_MAP_CASE_DIR)/untied.log 2>&1; then \
	    echo "spares-map-case: the map was written with $$(cat $(SPARES_MAP_CASE_DIR)/pin.txt) untied"; exit 1; fi
	@grep -F "$$(cat $(SPARES_MAP_CASE_DIR)/pin.txt) is not tied" $(SPARES_MAP_CASE_DIR)/untied.log \
	    || { echo "spares-map-case: failed otherwise, see $(SPARES_MAP_CASE_DIR)/untied.log"; exit 1; }
	@sed '3d' $(SPARES_DIR)/spare_map.csv > $(SPARES_MAP_CASE_DIR)/spare_map.csv
	@cp $(SPARES_DIR)/spare_clusters.csv $(SPARES_MAP_CASE_DIR)/
	@if $(MAKE) --no-print-directory spares-map-check SPARES_MAP_COMMITTED=$(SPARES_MAP_CASE_DIR) \
	    > $(SPARES_MAP_CASE_DIR)/short.log 2>&1; then \
	    echo "spares-map-case: the map check passed a copy without its first spare"; exit 1; fi
	@grep "differs" $(SPARES_MAP_CASE_DIR)/short.log
	@echo "spares-map-case: the untied input and the short map copy were caught, as they must be"

.PHONY: spares-map-case
