# Hand-off views of release 1.5, with the wires that sign-off times

ECO2_HANDOFF_DIR := build/handoff-eco2
ECO2_HANDOFF_CASE_DIR = $(ECO2_HANDOFF_DIR)-cases
ECO2_HANDOFF_SUMS = $(ECO2_HANDOFF_DIR)/sums

# Inputs
# The layout, sign-off's wires, the spare map and the mask comparison can
# name another layout's files, which tries the rules before release 1.5 is
# laid out and signed off. The spare map and cluster table with the used
# spares marked are the own checks' (tests/eco2/own_checks.mk), whose names
# these are.
ECO2_HANDOFF_LAYOUT ?= $(ECO2_DIR)
ECO2_SIGNOFF_SPEF_DIR ?= build/signoff/nce_eco2/parasitics
ECO2_SPARE_MAP ?= $(ECO2_DIR)/spare_map.csv
ECO2_SPARE_CLUSTERS ?= $(ECO2_DIR)/spare_clusters.csv
ECO2_MASKS ?= $(ECO2_DIR)/reports/masks.rpt
ECO2_PLAN_EDITS ?= $(ECO2_PLAN)/edit.tcl
ECO2_SKY130_NETLIST := $(ECO2_DIR)/syn/sky130/nce_top.v

ECO2_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/nce_top_$(corner).spef)
ECO2_HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_HANDOFF_DIR)/nce_top_$(corner).lib)
ECO2_HANDOFF_MAPS = $(ECO2_HANDOFF_DIR)/spare_map.csv $(ECO2_HANDOFF_DIR)/spare_clusters.csv
ECO2_CHANGE_LIST = $(ECO2_HANDOFF_DIR)/change_list.rpt
ECO2_HANDOFF_SDC = $(ECO2_HANDOFF_DIR)/work/nce_func_views.sdc

# The other views come from the flow's hand-off rules, as for release 1.4,
# with release 1.5's own sky130 reference of the patched RTL. The recursive
# call takes the layout, the sky130 netlist and the views made here as they
# stand (-o). Its database sum covers the SPEFs, because the stand-alone SDCs
# take their port timing from the slow one.
ECO2_HANDOFF_DB_SUM = $(ECO2_HANDOFF_SUMS)/database.sum
ECO2_HANDOFF = HANDOFF_DIR=$(ECO2_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(ECO2_HANDOFF_LAYOUT) \
    HANDOFF_DB_SUM=$(ECO2_HANDOFF_DB_SUM) HANDOFF_GDS_SUM=$(ECO2_HANDOFF_LAYOUT)/final.gds \
    SKY130_NETLIST=$(ECO2_SKY130_NETLIST) SKY130_CONFIG=signoff/nce_sky130_eco2.toml \
    SKY130_BENCH_FILES="designs/nce_sky130_eco2.json $(SUMS)/eco2-src.sum"
ECO2_HANDOFF_INPUTS = $(ECO2_HANDOFF_LAYOUT)/final.odb $(ECO2_HANDOFF_LAYOUT)/final.def \
    $(ECO2_HANDOFF_LAYOUT)/final.gds $(ECO2_SKY130_NETLIST)
ECO2_HANDOFF_OLD = $(addprefix -o ,$(ECO2_HANDOFF_INPUTS) $(ECO2_HANDOFF_SPEFS) $(ECO2_HANDOFF_MODELS) \
    $(ECO2_HANDOFF_DB_SUM))

handoff-eco2: $(ECO2_HANDOFF_INPUTS) $(ECO2_HANDOFF_DB_SUM) $(ECO2_HANDOFF_MODELS) $(ECO2_HANDOFF_MAPS) \
        $(ECO2_CHANGE_LIST)
	@$(MAKE) --no-print-directory handoff-views $(ECO2_HANDOFF_OLD) $(ECO2_HANDOFF)

# Spare map and cluster table of the spares left
$(ECO2_HANDOFF_DIR)/spare_map.csv: $(ECO2_SPARE_MAP)
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF_DIR)/spare_clusters.csv: $(ECO2_SPARE_CLUSTERS)
	@mkdir -p $(@D)
	cp $< $@

# Change list for the mask order
# It is written on every call, and fails without the mask comparison.
$(ECO2_CHANGE_LIST): $(ECO2_PLAN_EDITS) eco2/fix_map.csv eco2/change_list.py FORCE
	@mkdir -p $(@D)
	python3 eco2/change_list.py $(ECO2_PLAN_EDITS) eco2/fix_map.csv $(ECO2_MASKS) $@

# Wires and timing models, by release 1.4's scripts
# The recursive call reads this file too, and there the flow's rules name the
# same views, so these rules stand outside that call only.
ifneq ($(HANDOFF_DIR),$(ECO2_HANDOFF_DIR))

eco2_handoff_spef = $(call spares_handoff_run,$(1),wires,HANDOFF_DEF=$(ECO2_HANDOFF_LAYOUT)/final.def \
    HANDOFF_WIRE_SCALES="$(2)",openroad -exit -no_splash -threads $(THREADS) spares/handoff_spef.tcl)

eco2_handoff_wires_INPUTS = $(ECO2_HANDOFF_LAYOUT)/final.def spares/handoff_spef.tcl $(FLOW_RCX)
eco2_handoff_wires_WORDS = $(FLOW_LEFS) $(SPARES_WIRE_SCALES)
eco2_handoff_database_INPUTS = $(ECO2_HANDOFF_LAYOUT)/final.odb $(ECO2_HANDOFF_SPEFS)

$(ECO2_HANDOFF_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(eco2_handoff_$*_INPUTS); echo "$(eco2_handoff_$*_WORDS)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO2_HANDOFF_SUMS)/wires.sum: $(ECO2_HANDOFF_LAYOUT)/final.def

$(ECO2_HANDOFF_SPEFS) &: $(ECO2_HANDOFF_SUMS)/wires.sum
	$(call eco2_handoff_spef,$(ECO2_HANDOFF_DIR),$(SPARES_WIRE_SCALES))

$(ECO2_HANDOFF_DB_SUM): $(ECO2_HANDOFF_LAYOUT)/final.odb $(ECO2_HANDOFF_SPEFS)

$(ECO2_HANDOFF_SDC): FORCE
	@$(MAKE) --no-print-directory $@ $(ECO2_HANDOFF_OLD) $(ECO2_HANDOFF)

define eco2_handoff_model
eco2_handoff_model_$(1)_INPUTS = $(ECO2_HANDOFF_DB_SUM) spares/handoff_model.tcl $$($(1)_LIBS) $(ECO2_HANDOFF_SDC)
eco2_handoff_model_$(1)_WORDS = $(FLOW_LEFS) $$($(1)_LIBS)
$(ECO2_HANDOFF_SUMS)/model_$(1).sum: $(ECO2_HANDOFF_DB_SUM) $(ECO2_HANDOFF_SDC)

$(ECO2_HANDOFF_DIR)/nce_top_$(1).lib: $(ECO2_HANDOFF_SUMS)/model_$(1).sum
	$$(call spares_handoff_run,$(ECO2_HANDOFF_DIR),$(1),HANDOFF_VIEW=$(1) HANDOFF_LIBS="$$($(1)_LIBS)" \
	    HANDOFF_FLOW_DIR=$(ECO2_HANDOFF_LAYOUT) HANDOFF_SDC=$(ECO2_HANDOFF_SDC),$(PNR_RUN) spares/handoff_model.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco2_handoff_model,$(corner))))

endif

# Each corner's SPEF against sign-off's extraction of the same layout
eco2-spef-compare: $(ECO2_HANDOFF_SPEFS)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "eco2-spef-compare: $$corner"; \
	    python3 spares/spef_compare.py $(ECO2_HANDOFF_DIR)/nce_top_$$corner.spef \
	        $(ECO2_SIGNOFF_SPEF_DIR)/$$corner.spef || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Bad inputs, as for release 1.4: the outer corners' SPEFs written with the
# released factors of releases 1.0 to 1.3, and copies of the typical SPEF
# with a net left out, a cut line and no content
eco2_spef_compare_case = python3 spares/spef_compare.py $(ECO2_HANDOFF_CASE_DIR)/$(1).spef \
    $(ECO2_SIGNOFF_SPEF_DIR)/$(2).spef > $(ECO2_HANDOFF_CASE_DIR)/$(1).log 2>&1

eco2-spef-case: $(ECO2_HANDOFF_SPEFS) | $(ECO2_HANDOFF_LAYOUT)/final.def
	$(call eco2_handoff_spef,$(ECO2_HANDOFF_CASE_DIR),$(RELEASED_WIRE_SCALES))
	@for corner in $(SPARES_SPEF_CASE_CORNERS); do \
	    python3 spares/spef_compare.py $(ECO2_HANDOFF_DIR)/nce_top_$$corner.spef $(ECO2_SIGNOFF_SPEF_DIR)/$$corner.spef \
	        > $(ECO2_HANDOFF_CASE_DIR)/control_$$corner.log 2>&1 \
	        || { cat $(ECO2_HANDOFF_CASE_DIR)/control_$$corner.log; \
	             echo "eco2-spef-case: the hand-off SPEF of $$corner fails too, so the case shows nothing"; exit 1; }; \
	    if $(call eco2_spef_compare_case,nce_top_$$corner,$$corner); then \
	        cat $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	        echo "eco2-spef-case: the $$corner SPEF with the released factors passed"; exit 1; fi; \
	    grep -q "^spef-compare: net .*: resistance .* outside" $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        && grep -q "^spef-compare: net .*: capacitance .* outside" $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        && ! grep -q "not parsed\|SPEF only" $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        || { cat $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	             echo "eco2-spef-case: the $$corner SPEF failed for another reason"; exit 1; }; \
	    echo "eco2-spef-case: $$corner with the released factors"; \
	    grep "^spef-compare: \(capacitance\|resistance\|FAIL\)" $(ECO2_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	done
	python3 tests/cases/spares_spef_bad.py $(ECO2_HANDOFF_DIR)/nce_top_typ_1p20V_25C.spef $(ECO2_HANDOFF_CASE_DIR)
	@for case in missing_net cut_line empty; do \
	    if $(call eco2_spef_compare_case,$$case,typ_1p20V_25C); then \
	        cat $(ECO2_HANDOFF_CASE_DIR)/$$case.log; echo "eco2-spef-case: $$case.spef passed"; exit 1; fi; \
	done
	@grep -q "^spef-compare: net $$(cat $(ECO2_HANDOFF_CASE_DIR)/missing_net.txt) is in sign-off's SPEF only" \
	        $(ECO2_HANDOFF_CASE_DIR)/missing_net.log \
	    && grep -q "^spef-compare: FAIL, 0 nets in the hand-off only, 1 in sign-off's only, 0 capacitance and 0 resistance" \
	        $(ECO2_HANDOFF_CASE_DIR)/missing_net.log \
	    && grep -q "^spef-compare: .*/cut_line.spef: line [0-9]* not parsed" $(ECO2_HANDOFF_CASE_DIR)/cut_line.log \
	    && grep -q "^spef-compare: .*/empty.spef: is empty" $(ECO2_HANDOFF_CASE_DIR)/empty.log \
	    && grep -q "^spef-compare: FAIL, 1 faults in reading" $(ECO2_HANDOFF_CASE_DIR)/cut_line.log \
	    && grep -q "^spef-compare: FAIL, 1 faults in reading" $(ECO2_HANDOFF_CASE_DIR)/empty.log \
	    || { tail -n 5 $(ECO2_HANDOFF_CASE_DIR)/{missing_net,cut_line,empty}.log; \
	         echo "eco2-spef-case: a bad copy failed without naming its fault"; exit 1; }
	@grep -h "^spef-compare: \(net .* only\|.* not parsed\|.* is empty\)" \
	    $(ECO2_HANDOFF_CASE_DIR)/{missing_net,cut_line,empty}.log
	@echo "eco2-spef-case: the released factors and the three bad copies failed, as they must"

# Bad inputs of the change list: no mask comparison, a kept mask changed, and
# a spare chosen in the spare choice whose pins the edits leave alone
ECO2_CHANGE_CASE_DIR = $(ECO2_HANDOFF_CASE_DIR)/change_list

eco2-change-list-case: $(ECO2_CHANGE_LIST)
	@rm -rf $(ECO2_CHANGE_CASE_DIR) && mkdir -p $(ECO2_CHANGE_CASE_DIR)
	python3 tests/cases/eco2_change_list_bad.py $(ECO2_PLAN_EDITS) eco2/fix_map.csv $(ECO2_MASKS) $(ECO2_CHANGE_CASE_DIR)
	@for case in no_masks kept_mask unused_spare; do \
	    edits=$(ECO2_PLAN_EDITS); fix_map=eco2/fix_map.csv; masks=$(ECO2_MASKS); \
	    case $$case in \
	        no_masks) masks=$(ECO2_CHANGE_CASE_DIR)/no_masks/masks.rpt;; \
	        kept_mask) masks=$(ECO2_CHANGE_CASE_DIR)/kept_mask/masks.rpt;; \
	        unused_spare) fix_map=$(ECO2_CHANGE_CASE_DIR)/unused_spare/fix_map.csv;; \
	    esac; \
	    if python3 eco2/change_list.py $$edits $$fix_map $$masks $(ECO2_CHANGE_CASE_DIR)/$$case/change_list.rpt \
	            > $(ECO2_CHANGE_CASE_DIR)/$$case/change_list.log 2>&1; then \
	        echo "eco2-change-list-case: the change list passed with $$case"; exit 1; fi; \
	    grep -F -f $(ECO2_CHANGE_CASE_DIR)/$$case/expected.txt $(ECO2_CHANGE_CASE_DIR)/$$case/change_list.log \
	        && test ! -e $(ECO2_CHANGE_CASE_DIR)/$$case/change_list.rpt \
	        || { cat $(ECO2_CHANGE_CASE_DIR)/$$case/change_list.log; \
	             echo "eco2-change-list-case: $$case failed without naming its fault, or left a change list"; exit 1; }; \
	done
	@echo "eco2-change-list-case: the change list failed without the mask comparison, on a kept mask and on an unused spare, as it must"

.PHONY: handoff-eco2 eco2-spef-compare eco2-spef-case eco2-change-list-case
