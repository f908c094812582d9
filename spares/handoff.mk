# Hand-off views of release 1.4, with the wires that sign-off times

SPARES_HANDOFF_DIR := build/handoff-spares
SPARES_HANDOFF_CASE_DIR = $(SPARES_HANDOFF_DIR)-cases
SPARES_HANDOFF_LAYOUT = $(SPARES_DIR)
SPARES_SIGNOFF_SPEF_DIR = build/signoff/nce_spares/parasitics
SPARES_SKY130_NETLIST := $(ECO1_DIR)/syn/sky130/nce_top.v

# Wire scales of each corner, resistance then capacitance, on the kit's nominal rules
# Sign-off scales the capacitance alone. The released views of releases 1.0 to 1.3
# scale both by their corner's factor, which the failing case writes again.
SPARES_WIRE_SCALES := slow_1p08V_125C 1 1.12 typ_1p20V_25C 1 1 fast_1p32V_m40C 1 0.88
RELEASED_WIRE_SCALES = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $($(corner)_RC_SCALE) $($(corner)_RC_SCALE))

SPARES_HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_HANDOFF_DIR)/nce_top_$(corner).spef)
SPARES_HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(SPARES_HANDOFF_DIR)/nce_top_$(corner).lib)
SPARES_HANDOFF_MAPS = $(SPARES_HANDOFF_DIR)/spare_map.csv $(SPARES_HANDOFF_DIR)/spare_clusters.csv
SPARES_HANDOFF_SDC = $(SPARES_HANDOFF_DIR)/work/nce_func_views.sdc
SPARES_HANDOFF_SUMS = $(SPARES_HANDOFF_DIR)/sums

# The other views come from the flow's hand-off rules, as for release 1.1 but
# from the spare layout. Release 1.4 has release 1.1's RTL, so it hands off
# release 1.1's sky130 reference. The layout, the sky130 netlist and the views
# made here are taken as they stand (-o) by the recursive call. Its database
# sum covers the SPEFs too, because the stand-alone SDCs take their port
# timing from the slow one.
SPARES_HANDOFF_DB_SUM = $(SPARES_HANDOFF_SUMS)/database.sum
SPARES_HANDOFF = HANDOFF_DIR=$(SPARES_HANDOFF_DIR) HANDOFF_FLOW_DIR=$(SPARES_HANDOFF_LAYOUT) \
    HANDOFF_DB_SUM=$(SPARES_HANDOFF_DB_SUM) HANDOFF_GDS_SUM=$(SPARES_HANDOFF_LAYOUT)/final.gds \
    SKY130_NETLIST=$(SPARES_SKY130_NETLIST) SKY130_CONFIG=signoff/nce_sky130_eco1.toml \
    SKY130_BENCH_FILES="designs/nce_sky130_eco1.json $(SUMS)/eco1-src.sum"
SPARES_HANDOFF_INPUTS = $(SPARES_HANDOFF_LAYOUT)/final.odb $(SPARES_HANDOFF_LAYOUT)/final.def \
    $(SPARES_HANDOFF_LAYOUT)/final.gds $(SPARES_SKY130_NETLIST)
SPARES_HANDOFF_OLD = $(addprefix -o ,$(SPARES_HANDOFF_INPUTS) $(SPARES_HANDOFF_SPEFS) $(SPARES_HANDOFF_MODELS) \
    $(SPARES_HANDOFF_DB_SUM))

handoff-spares: $(SPARES_HANDOFF_INPUTS) $(SPARES_HANDOFF_DB_SUM) $(SPARES_HANDOFF_MODELS) $(SPARES_HANDOFF_MAPS)
	@$(MAKE) --no-print-directory handoff-views $(SPARES_HANDOFF_OLD) $(SPARES_HANDOFF)

$(SPARES_HANDOFF_DIR)/spare_%.csv: $(SPARES_HANDOFF_LAYOUT)/spare_%.csv
	@mkdir -p $(@D)
	cp $< $@

# $(call spares_handoff_run,DIR,LOG,SETTINGS,COMMAND)
define spares_handoff_run
	@mkdir -p $(1)/logs $(1)/work
	@echo "hand-off: $(2)"
	@HANDOFF_DIR=$(1) $(3) $(4) > $(1)/logs/$(2).log 2>&1 \
	    || { tail -n 40 $(1)/logs/$(2).log; echo "hand-off: $(2) failed, see $(1)/logs/$(2).log"; exit 1; }
endef

spares_handoff_spef = $(call spares_handoff_run,$(1),wires,HANDOFF_DEF=$(SPARES_HANDOFF_LAYOUT)/final.def \
    HANDOFF_WIRE_SCALES="$(2)",openroad -exit -no_splash -threads $(THREADS) spares/handoff_spef.tcl)

# Wires and timing models
# The recursive call reads this file too, and there the flow's rules name the
# same views, so these rules stand outside that call only.
ifneq ($(HANDOFF_DIR),$(SPARES_HANDOFF_DIR))

spares_handoff_wires_INPUTS = $(SPARES_HANDOFF_LAYOUT)/final.def spares/handoff_spef.tcl $(FLOW_RCX)
spares_handoff_wires_WORDS = $(FLOW_LEFS) $(SPARES_WIRE_SCALES)

$(SPARES_HANDOFF_SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ cat $(spares_handoff_$*_INPUTS); echo "$(spares_handoff_$*_WORDS)"; } | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(SPARES_HANDOFF_SUMS)/wires.sum: $(SPARES_HANDOFF_LAYOUT)/final.def

$(SPARES_HANDOFF_SPEFS) &: $(SPARES_HANDOFF_SUMS)/wires.sum
	$(call spares_handoff_spef,$(SPARES_HANDOFF_DIR),$(SPARES_WIRE_SCALES))

spares_handoff_database_INPUTS = $(SPARES_HANDOFF_LAYOUT)/final.odb $(SPARES_HANDOFF_SPEFS)
$(SPARES_HANDOFF_DB_SUM): $(SPARES_HANDOFF_LAYOUT)/final.odb $(SPARES_HANDOFF_SPEFS)

# Constraints of the timing models, by the flow's rule
$(SPARES_HANDOFF_SDC): FORCE
	@$(MAKE) --no-print-directory $@ $(SPARES_HANDOFF_OLD) $(SPARES_HANDOFF)

# Each corner's model in a session of its own
define spares_handoff_model
spares_handoff_model_$(1)_INPUTS = $(SPARES_HANDOFF_DB_SUM) spares/handoff_model.tcl $$($(1)_LIBS) $(SPARES_HANDOFF_SDC)
spares_handoff_model_$(1)_WORDS = $(FLOW_LEFS) $$($(1)_LIBS)
$(SPARES_HANDOFF_SUMS)/model_$(1).sum: $(SPARES_HANDOFF_DB_SUM) $(SPARES_HANDOFF_SDC)

$(SPARES_HANDOFF_DIR)/nce_top_$(1).lib: $(SPARES_HANDOFF_SUMS)/model_$(1).sum
	$$(call spares_handoff_run,$(SPARES_HANDOFF_DIR),$(1),HANDOFF_VIEW=$(1) HANDOFF_LIBS="$$($(1)_LIBS)" \
	    HANDOFF_FLOW_DIR=$(SPARES_HANDOFF_LAYOUT) HANDOFF_SDC=$(SPARES_HANDOFF_SDC),$(PNR_RUN) spares/handoff_model.tcl)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call spares_handoff_model,$(corner))))

endif

# Each corner's SPEF against sign-off's extraction of the same layout
spares-spef-compare: $(SPARES_HANDOFF_SPEFS)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "spares-spef-compare: $$corner"; \
	    python3 spares/spef_compare.py $(SPARES_HANDOFF_DIR)/nce_top_$$corner.spef \
	        $(SPARES_SIGNOFF_SPEF_DIR)/$$corner.spef || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# Bad inputs: the outer corners' SPEFs written with the released factors must
# fail on both totals where the hand-off's own pass (the typical corner's
# factors are 1 in both), and copies of the typical SPEF with a net left out,
# a cut line and no content must fail for that alone.
SPARES_SPEF_CASE_CORNERS := slow_1p08V_125C fast_1p32V_m40C
spares_spef_compare_case = python3 spares/spef_compare.py $(SPARES_HANDOFF_CASE_DIR)/$(1).spef \
    $(SPARES_SIGNOFF_SPEF_DIR)/$(2).spef > $(SPARES_HANDOFF_CASE_DIR)/$(1).log 2>&1

spares-spef-case: $(SPARES_HANDOFF_SPEFS) | $(SPARES_HANDOFF_LAYOUT)/final.def
	$(call spares_handoff_spef,$(SPARES_HANDOFF_CASE_DIR),$(RELEASED_WIRE_SCALES))
	@for corner in $(SPARES_SPEF_CASE_CORNERS); do \
	    python3 spares/spef_compare.py $(SPARES_HANDOFF_DIR)/nce_top_$$corner.spef $(SPARES_SIGNOFF_SPEF_DIR)/$$corner.spef \
	        > $(SPARES_HANDOFF_CASE_DIR)/control_$$corner.log 2>&1 \
	        || { cat $(SPARES_HANDOFF_CASE_DIR)/control_$$corner.log; \
	             echo "spares-spef-case: the hand-off SPEF of $$corner fails too, so the case shows nothing"; exit 1; }; \
	    if $(call spares_spef_compare_case,nce_top_$$corner,$$corner); then \
	        cat $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	        echo "spares-spef-case: the $$corner SPEF with the released factors passed"; exit 1; fi; \
	    grep -q "^spef-compare: net .*: resistance .* outside" $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        && grep -q "^spef-compare: net .*: capacitance .* outside" $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        && ! grep -q "not parsed\|SPEF only" $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log \
	        || { cat $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	             echo "spares-spef-case: the $$corner SPEF failed for another reason"; exit 1; }; \
	    echo "spares-spef-case: $$corner with the released factors"; \
	    grep "^spef-compare: \(capacitance\|resistance\|FAIL\)" $(SPARES_HANDOFF_CASE_DIR)/nce_top_$$corner.log; \
	done
	python3 tests/cases/spares_spef_bad.py $(SPARES_HANDOFF_DIR)/nce_top_typ_1p20V_25C.spef $(SPARES_HANDOFF_CASE_DIR)
	@for case in missing_net cut_line empty; do \
	    if $(call spares_spef_compare_case,$$case,typ_1p20V_25C); then \
	        cat $(SPARES_HANDOFF_CASE_DIR)/$$case.log; echo "spares-spef-case: $$case.spef passed"; exit 1; fi; \
	done
	@grep -q "^spef-compare: net $$(cat $(SPARES_HANDOFF_CASE_DIR)/missing_net.txt) is in sign-off's SPEF only" \
	        $(SPARES_HANDOFF_CASE_DIR)/missing_net.log \
	    && grep -q "^spef-compare: FAIL, 0 nets in the hand-off only, 1 in sign-off's only, 0 capacitance and 0 resistance" \
	        $(SPARES_HANDOFF_CASE_DIR)/missing_net.log \
	    && grep -q "^spef-compare: .*/cut_line.spef: line [0-9]* not parsed" $(SPARES_HANDOFF_CASE_DIR)/cut_line.log \
	    && grep -q "^spef-compare: .*/empty.spef: is empty" $(SPARES_HANDOFF_CASE_DIR)/empty.log \
	    && grep -q "^spef-compare: FAIL, 1 faults in reading" $(SPARES_HANDOFF_CASE_DIR)/cut_line.log \
	    && grep -q "^spef-compare: FAIL, 1 faults in reading" $(SPARES_HANDOFF_CASE_DIR)/empty.log \
	    || { tail -n 5 $(SPARES_HANDOFF_CASE_DIR)/{missing_net,cut_line,empty}.log; \
	         echo "spares-spef-case: a bad copy failed without naming its fault"; exit 1; }
	@grep -h "^spef-compare: \(net .* only\|.* not parsed\|.* is empty\)" \
	    $(SPARES_HANDOFF_CASE_DIR)/{missing_net,cut_line,empty}.log
	@echo "spares-spef-case: the released factors and the three bad copies failed, as they must"

.PHONY: handoff-spares spares-spef-compare spares-spef-case
