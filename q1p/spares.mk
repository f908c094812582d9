# Release 1.7's spares on the final layout: release 1.6's check with the
# reset stub, fanout and free-running bounds, the spare map and its
# committed copy, and the failing cases of each

# The tree stage's spare hook is release 1.7's own
Q1P_SPARES_SCRIPTS += q1p/spares_insert.tcl

Q1P_SPARES_DEF ?= $(Q1P_DIR)/final.def
Q1P_SPARES_OUT ?= $(Q1P_DIR)/spares-checks
Q1P_SPARE_MAP_COMMITTED ?= q1p/spare_map.csv
Q1P_SPARE_MAP_OPTIONS ?=
Q1P_SPARES_CASES = $(Q1P_SPARES_OUT)/cases
Q1P_SPARES_CHECK = python3 lp/spares_check.py --lefs $(IHP_Q1P_LEF) --reset-stub 150 --fanout 8 --free-margin 0.1 --
Q1P_SPARE_MAP = python3 lp/spare_map.py --lefs $(IHP_Q1P_LEF) $(Q1P_SPARE_MAP_OPTIONS) --

q1p-spares-check: $(Q1P_SPARES_DEF)
	@mkdir -p $(Q1P_SPARES_OUT)
	$(Q1P_SPARES_CHECK) $(Q1P_SPARES_DEF) $(Q1P_SPARES_OUT)/check.rpt

# The check must fail on release 1.6's four bad copies of the final DEF, and
# on three more: the flop with the longest reset stub moved onto the reset
# net of the farthest spare flop, the fullest spare reset net given a ninth
# load, every spare flop clocked from the net of a free-running one with no
# gate near, and both flops of a cluster moved together onto a far reset
# net with room, which the stub must measure past the pair
q1p-spares-check-case: $(Q1P_SPARES_DEF)
	@mkdir -p $(Q1P_SPARES_CASES)
	@$(Q1P_SPARES_CHECK) $(Q1P_SPARES_DEF) $(Q1P_SPARES_CASES)/whole.rpt > /dev/null \
	    || { echo "q1p-spares-check-case: the check fails on $(Q1P_SPARES_DEF) itself"; exit 1; }
	@sed -n 's/^Costliest cluster: \([0-9]*\),.*/\1/p' $(Q1P_SPARES_CASES)/whole.rpt > $(Q1P_SPARES_CASES)/cluster.txt
	@sed -n 's/^Costliest free-running spare flop: \([a-z0-9_]*\),.*/\1/p' $(Q1P_SPARES_CASES)/whole.rpt \
	    > $(Q1P_SPARES_CASES)/flop.txt
	@sed -n 's/^Spares: .*(\(spare_[a-z0-9_]*\))$$/\1/p' $(Q1P_SPARES_CASES)/whole.rpt > $(Q1P_SPARES_CASES)/spare.txt
	@sed -n 's/^Longest reset stub of a spare flop: [0-9.]* um, \(spare_[a-z0-9_]*\) on .*/\1/p' \
	    $(Q1P_SPARES_CASES)/whole.rpt > $(Q1P_SPARES_CASES)/stub_flop.txt
	@sed -n 's/^No gate within [0-9]* um: \(spare_[a-z0-9_]*\) .*/\1/p' $(Q1P_SPARES_CASES)/whole.rpt | head -n 1 \
	    > $(Q1P_SPARES_CASES)/far_flop.txt
	@for file in cluster flop spare stub_flop far_flop; do test -s $(Q1P_SPARES_CASES)/$$file.txt \
	    || { echo "q1p-spares-check-case: no $$file in $(Q1P_SPARES_CASES)/whole.rpt"; exit 1; }; done
	python3 tests/cases/spares_drop_cluster.py $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/cluster.txt) \
	    $(Q1P_SPARES_CASES)/dropped.def
	python3 lp/spares_case.py move $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/spare.txt) 60 $(Q1P_SPARES_CASES)/moved.def
	python3 lp/spares_case.py reclock $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/flop.txt) \
	    $(Q1P_SPARES_CASES)/reclocked.def
	python3 tests/cases/spares_untie.py $(Q1P_SPARES_DEF) $(Q1P_SPARES_CASES)/untied.def > $(Q1P_SPARES_CASES)/pin.txt
	python3 q1p/spares_case.py stub $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/stub_flop.txt) \
	    $(Q1P_SPARES_CASES)/stub.def > /dev/null
	python3 q1p/spares_case.py fanout $(Q1P_SPARES_DEF) $(Q1P_SPARES_CASES)/fanout.def > $(Q1P_SPARES_CASES)/net.txt
	python3 q1p/spares_case.py free $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/far_flop.txt) \
	    $(Q1P_SPARES_CASES)/free.def > /dev/null
	python3 q1p/spares_case.py pair $(Q1P_SPARES_DEF) $$(cat $(Q1P_SPARES_CASES)/cluster.txt) \
	    $(Q1P_SPARES_CASES)/pair.def > $(Q1P_SPARES_CASES)/pair_flop.txt
	@for case in dropped:"has its second nearest cluster" moved:"from its cluster's mean, over" \
	        reclocked:"has no free-running core spare flop within" untied:"$$(cat $(Q1P_SPARES_CASES)/pin.txt) is not tied" \
	        stub:"$$(cat $(Q1P_SPARES_CASES)/stub_flop.txt) has a reset stub of" \
	        fanout:"net $$(cat $(Q1P_SPARES_CASES)/net.txt) has 9 loads, over 8" \
	        free:"free-running spare flops, over the bound of" \
	        pair:"$$(cat $(Q1P_SPARES_CASES)/pair_flop.txt) has a reset stub of"; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if $(Q1P_SPARES_CHECK) $(Q1P_SPARES_CASES)/$$name.def $(Q1P_SPARES_CASES)/$$name.rpt \
	        > $(Q1P_SPARES_CASES)/$$name.log 2>&1; then \
	        echo "q1p-spares-check-case: the check passed the $$name copy"; exit 1; fi; \
	    grep -F -m 1 "$$fault" $(Q1P_SPARES_CASES)/$$name.rpt \
	        || { echo "q1p-spares-check-case: the $$name copy failed otherwise, see $(Q1P_SPARES_CASES)/$$name.rpt"; exit 1; }; \
	done
	@echo "q1p-spares-check-case: the check failed the eight bad copies, as it must"

# Spare map, from the final DEF
$(Q1P_SPARES_OUT)/spare_map.csv: $(Q1P_SPARES_DEF) lp/spare_map.py lp/spares_layout.py spares/layout.py
	@mkdir -p $(Q1P_SPARES_OUT)
	$(Q1P_SPARE_MAP) $(Q1P_SPARES_DEF) $@

# The committed copy must be the one that the final DEF gives
q1p-spare-map: $(Q1P_SPARES_OUT)/spare_map.csv
	@test -f $(Q1P_SPARE_MAP_COMMITTED) || { echo "q1p-spare-map: no $(Q1P_SPARE_MAP_COMMITTED)"; exit 1; }
	@cmp -s $(Q1P_SPARE_MAP_COMMITTED) $(Q1P_SPARES_OUT)/spare_map.csv \
	    || { echo "q1p-spare-map: $(Q1P_SPARE_MAP_COMMITTED) differs from $(Q1P_SPARES_OUT)/spare_map.csv"; exit 1; }
	@echo "q1p-spare-map: the committed spare map is the final DEF's"

# The generator must fail on a spare input taken off its tie net, and the
# map comparison on a copy without its first spare
q1p-spare-map-case: $(Q1P_SPARES_OUT)/spare_map.csv
	@mkdir -p $(Q1P_SPARES_CASES)
	@python3 tests/cases/spares_untie.py $(Q1P_SPARES_DEF) $(Q1P_SPARES_CASES)/map_untied.def \
	    > $(Q1P_SPARES_CASES)/map_pin.txt
	@if $(Q1P_SPARE_MAP) $(Q1P_SPARES_CASES)/map_untied.def $(Q1P_SPARES_CASES)/map_untied.csv \
	    > $(Q1P_SPARES_CASES)/map_untied.log 2>&1; then \
	    echo "q1p-spare-map-case: the map was written with $$(cat $(Q1P_SPARES_CASES)/map_pin.txt) untied"; exit 1; fi
	@grep -F "$$(cat $(Q1P_SPARES_CASES)/map_pin.txt) is not tied" $(Q1P_SPARES_CASES)/map_untied.log \
	    || { echo "q1p-spare-map-case: failed otherwise, see $(Q1P_SPARES_CASES)/map_untied.log"; exit 1; }
	@sed '3d' $(Q1P_SPARES_OUT)/spare_map.csv > $(Q1P_SPARES_CASES)/spare_map.csv
	@if $(MAKE) --no-print-directory q1p-spare-map Q1P_SPARE_MAP_COMMITTED=$(Q1P_SPARES_CASES)/spare_map.csv \
	    > $(Q1P_SPARES_CASES)/map_short.log 2>&1; then \
	    echo "q1p-spare-map-case: the map comparison passed a copy without its first spare"; exit 1; fi
	@grep "differs" $(Q1P_SPARES_CASES)/map_short.log
	@echo "q1p-spare-map-case: the untied input and the short map copy were caught, as they must be"

.PHONY: q1p-spares-check q1p-spares-check-case q1p-spare-map q1p-spare-map-case
