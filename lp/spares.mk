# Release 1.6's spares on the final layout: their check, the spare map and
# its committed copy, and the failing cases of each

LP_SPARES_DEF ?= $(LP_DIR)/final.def
LP_SPARES_OUT ?= $(LP_DIR)/spares-checks
LP_SPARE_MAP_COMMITTED ?= lp/spare_map.csv
LP_SPARE_MAP_OPTIONS ?=
LP_SPARES_CASES = $(LP_SPARES_OUT)/cases
LP_SPARES_CHECK = python3 lp/spares_check.py --lefs $(IHP_LEF) --
LP_SPARE_MAP = python3 lp/spare_map.py --lefs $(IHP_LEF) $(LP_SPARE_MAP_OPTIONS) --

lp-spares-check: $(LP_SPARES_DEF)
	@mkdir -p $(LP_SPARES_OUT)
	$(LP_SPARES_CHECK) $(LP_SPARES_DEF) $(LP_SPARES_OUT)/check.rpt

# The check must fail on four bad copies of the final DEF, each with the
# fault that it holds: the costliest cluster taken out, a spare moved 60 um
# east, the costliest free-running spare flop clocked behind its cluster's
# gated flop, and a spare NAND's input taken off its tie net
lp-spares-check-case: $(LP_SPARES_DEF)
	@mkdir -p $(LP_SPARES_CASES)
	@$(LP_SPARES_CHECK) $(LP_SPARES_DEF) $(LP_SPARES_CASES)/whole.rpt > /dev/null \
	    || { echo "lp-spares-check-case: the check fails on $(LP_SPARES_DEF) itself"; exit 1; }
	@sed -n 's/^Costliest cluster: \([0-9]*\),.*/\1/p' $(LP_SPARES_CASES)/whole.rpt > $(LP_SPARES_CASES)/cluster.txt
	@sed -n 's/^Costliest free-running spare flop: \([a-z0-9_]*\),.*/\1/p' $(LP_SPARES_CASES)/whole.rpt \
	    > $(LP_SPARES_CASES)/flop.txt
	@sed -n 's/^Spares: .*(\(spare_[a-z0-9_]*\))$$/\1/p' $(LP_SPARES_CASES)/whole.rpt > $(LP_SPARES_CASES)/spare.txt
	@test -s $(LP_SPARES_CASES)/cluster.txt && test -s $(LP_SPARES_CASES)/flop.txt \
	    && test -s $(LP_SPARES_CASES)/spare.txt \
	    || { echo "lp-spares-check-case: no costliest cluster, flop or widest spare in $(LP_SPARES_CASES)/whole.rpt"; exit 1; }
	python3 tests/cases/spares_drop_cluster.py $(LP_SPARES_DEF) $$(cat $(LP_SPARES_CASES)/cluster.txt) \
	    $(LP_SPARES_CASES)/dropped.def
	python3 lp/spares_case.py move $(LP_SPARES_DEF) $$(cat $(LP_SPARES_CASES)/spare.txt) 60 $(LP_SPARES_CASES)/moved.def
	python3 lp/spares_case.py reclock $(LP_SPARES_DEF) $$(cat $(LP_SPARES_CASES)/flop.txt) \
	    $(LP_SPARES_CASES)/reclocked.def
	python3 tests/cases/spares_untie.py $(LP_SPARES_DEF) $(LP_SPARES_CASES)/untied.def > $(LP_SPARES_CASES)/pin.txt
	@for case in dropped:"has its second nearest cluster" moved:"from its cluster's mean, over" \
	        reclocked:"has no free-running core spare flop within" untied:"$$(cat $(LP_SPARES_CASES)/pin.txt) is not tied"; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if $(LP_SPARES_CHECK) $(LP_SPARES_CASES)/$$name.def $(LP_SPARES_CASES)/$$name.rpt \
	        > $(LP_SPARES_CASES)/$$name.log 2>&1; then \
	        echo "lp-spares-check-case: the check passed the $$name copy"; exit 1; fi; \
	    grep -F -m 1 "$$fault" $(LP_SPARES_CASES)/$$name.rpt \
	        || { echo "lp-spares-check-case: the $$name copy failed otherwise, see $(LP_SPARES_CASES)/$$name.rpt"; exit 1; }; \
	done
	@echo "lp-spares-check-case: the check failed the four bad copies, as it must"

# Spare map, from the final DEF
$(LP_SPARES_OUT)/spare_map.csv: $(LP_SPARES_DEF) lp/spare_map.py lp/spares_layout.py
	@mkdir -p $(LP_SPARES_OUT)
	$(LP_SPARE_MAP) $(LP_SPARES_DEF) $@

lp-spare-map: $(LP_SPARES_OUT)/spare_map.csv

# The spare map is committed with its generator, for the hand-off; the
# committed copy must be the one that the final DEF gives
lp-spare-map-check: $(LP_SPARES_OUT)/spare_map.csv
	@test -f $(LP_SPARE_MAP_COMMITTED) || { echo "lp-spare-map-check: no $(LP_SPARE_MAP_COMMITTED)"; exit 1; }
	@cmp -s $(LP_SPARE_MAP_COMMITTED) $(LP_SPARES_OUT)/spare_map.csv \
	    || { echo "lp-spare-map-check: $(LP_SPARE_MAP_COMMITTED) differs from $(LP_SPARES_OUT)/spare_map.csv"; exit 1; }
	@echo "lp-spare-map-check: the committed spare map is the final DEF's"

# The generator must fail on a spare input taken off its tie net, and the
# map check on a copy without its first spare
lp-spare-map-case: $(LP_SPARES_OUT)/spare_map.csv
	@mkdir -p $(LP_SPARES_CASES)
	@python3 tests/cases/spares_untie.py $(LP_SPARES_DEF) $(LP_SPARES_CASES)/map_untied.def > $(LP_SPARES_CASES)/map_pin.txt
	@if $(LP_SPARE_MAP) $(LP_SPARES_CASES)/map_untied.def $(LP_SPARES_CASES)/map_untied.csv \
	    > $(LP_SPARES_CASES)/map_untied.log 2>&1; then \
	    echo "lp-spare-map-case: the map was written with $$(cat $(LP_SPARES_CASES)/map_pin.txt) untied"; exit 1; fi
	@grep -F "$$(cat $(LP_SPARES_CASES)/map_pin.txt) is not tied" $(LP_SPARES_CASES)/map_untied.log \
	    || { echo "lp-spare-map-case: failed otherwise, see $(LP_SPARES_CASES)/map_untied.log"; exit 1; }
	@sed '3d' $(LP_SPARES_OUT)/spare_map.csv > $(LP_SPARES_CASES)/spare_map.csv
	@if $(MAKE) --no-print-directory lp-spare-map-check LP_SPARE_MAP_COMMITTED=$(LP_SPARES_CASES)/spare_map.csv \
	    > $(LP_SPARES_CASES)/map_short.log 2>&1; then \
	    echo "lp-spare-map-case: the map check passed a copy without its first spare"; exit 1; fi
	@grep "differs" $(LP_SPARES_CASES)/map_short.log
	@echo "lp-spare-map-case: the untied input and the short map copy were caught, as they must be"

.PHONY: lp-spares-check lp-spares-check-case lp-spare-map lp-spare-map-check lp-spare-map-case
