# Scan, floorplan and coverage checks of release 1.4's spare cells
SPARES_CHECKS_DIR ?= build/spares-checks
SPARES_REACH ?= 150
SPARES_COVERAGE_REPORT ?= $(SPARES_DIR)/reports/coverage.rpt

# Floorplan and scan targets on release 1.1's floorplan, with the spare
# flops of the spare map left out of the chains
SPARES_FLOOR_ENV = FLOOR_DEF=$(FLOW_DIR)/3_scan.def PLACED_DEF=$(SPARES_DIR)/final.def \
    SPARE_MAP=$(SPARES_DIR)/spare_map.csv

spares-floorplan-check: $(SPARES_DIR)/final.def
	@mkdir -p $(SPARES_CHECKS_DIR)
	@rc=0; $(SPARES_FLOOR_ENV) openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl \
	    > $(SPARES_CHECKS_DIR)/floorplan_check.log 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(SPARES_CHECKS_DIR)/floorplan_check.log; exit $$rc

# The check must fail on a copy of the final DEF with one chained flop's SCD
# taken off its net, and name that flop. It must fail too on a spare map
# without its first spare flop, which is then a flop in no chain.
SPARES_FLOOR_CASE_DIR = $(SPARES_CHECKS_DIR)/floorplan-case

spares-floorplan-case: $(SPARES_DIR)/final.def
	@mkdir -p $(SPARES_FLOOR_CASE_DIR)
	python3 tests/cases/spares_cut_chain.py $(SPARES_DIR)/final.def $(SPARES_FLOOR_CASE_DIR)/cut.def \
	    > $(SPARES_FLOOR_CASE_DIR)/cut_flop.txt
	@if $(SPARES_FLOOR_ENV) PLACED_DEF=$(SPARES_FLOOR_CASE_DIR)/cut.def openroad -exit -no_splash -threads 1 \
	    scripts/check_floorplan.tcl > $(SPARES_FLOOR_CASE_DIR)/cut.log 2>&1; \
	then echo "floorplan check passed a chain cut at $$(cat $(SPARES_FLOOR_CASE_DIR)/cut_flop.txt)"; exit 1; fi
	@grep "^MISS" $(SPARES_FLOOR_CASE_DIR)/cut.log
	@grep -qF "MISS flop $$(cat $(SPARES_FLOOR_CASE_DIR)/cut_flop.txt) is in no chain" $(SPARES_FLOOR_CASE_DIR)/cut.log \
	    || { echo "floorplan check did not name the cut flop, see $(SPARES_FLOOR_CASE_DIR)/cut.log"; exit 1; }

	@grep -m 1 '^[^,]*,flop,' $(SPARES_DIR)/spare_map.csv | cut -d, -f1 > $(SPARES_FLOOR_CASE_DIR)/left_out.txt
	@test -s $(SPARES_FLOOR_CASE_DIR)/left_out.txt || { echo "no spare flop in $(SPARES_DIR)/spare_map.csv"; exit 1; }
	@grep -v "^$$(cat $(SPARES_FLOOR_CASE_DIR)/left_out.txt)," $(SPARES_DIR)/spare_map.csv > $(SPARES_FLOOR_CASE_DIR)/spare_map.csv
	@if $(SPARES_FLOOR_ENV) SPARE_MAP=$(SPARES_FLOOR_CASE_DIR)/spare_map.csv openroad -exit -no_splash -threads 1 \
	    scripts/check_floorplan.tcl > $(SPARES_FLOOR_CASE_DIR)/left_out.log 2>&1; \
	then echo "floorplan check passed a map without $$(cat $(SPARES_FLOOR_CASE_DIR)/left_out.txt)"; exit 1; fi
	@grep "^MISS" $(SPARES_FLOOR_CASE_DIR)/left_out.log
	@grep -qF "MISS flop $$(cat $(SPARES_FLOOR_CASE_DIR)/left_out.txt) is in no chain" $(SPARES_FLOOR_CASE_DIR)/left_out.log \
	    || { echo "floorplan check did not name the left-out spare, see $(SPARES_FLOOR_CASE_DIR)/left_out.log"; exit 1; }
	@echo "floorplan check failed the cut chain and the short spare map, as it must"

# Reach from every logic cell to its nearest and second nearest cluster
spares-coverage: $(SPARES_DIR)/final.def
	PDK_ROOT=$(PDK_ROOT) python3 spares/coverage.py $(SPARES_DIR)/final.def $(SPARES_REACH) $(SPARES_COVERAGE_REPORT)

# The check must fail without the costliest cluster, the one whose loss
# leaves the largest second nearest distance as the check on the whole
# layout reports it, and fail with that distance.
SPARES_COVERAGE_CASE_DIR = $(SPARES_CHECKS_DIR)/coverage-case

spares-coverage-case: $(SPARES_DIR)/final.def
	@mkdir -p $(SPARES_COVERAGE_CASE_DIR)
	@PDK_ROOT=$(PDK_ROOT) python3 spares/coverage.py $(SPARES_DIR)/final.def $(SPARES_REACH) \
	    $(SPARES_COVERAGE_CASE_DIR)/whole.rpt > /dev/null || true
	@sed -n 's/^costliest cluster: \([0-9]*\), largest second nearest distance without it \([0-9.]*\) um$$/\1 \2/p' \
	    $(SPARES_COVERAGE_CASE_DIR)/whole.rpt > $(SPARES_COVERAGE_CASE_DIR)/costliest.txt
	@test -s $(SPARES_COVERAGE_CASE_DIR)/costliest.txt \
	    || { echo "no costliest cluster in $(SPARES_COVERAGE_CASE_DIR)/whole.rpt"; exit 1; }
	read cluster distance < $(SPARES_COVERAGE_CASE_DIR)/costliest.txt; \
	python3 tests/cases/spares_drop_cluster.py $(SPARES_DIR)/final.def $$cluster $(SPARES_COVERAGE_CASE_DIR)/dropped.def
	@if PDK_ROOT=$(PDK_ROOT) python3 spares/coverage.py $(SPARES_COVERAGE_CASE_DIR)/dropped.def $(SPARES_REACH) \
	    > $(SPARES_COVERAGE_CASE_DIR)/dropped.log; \
	then cat $(SPARES_COVERAGE_CASE_DIR)/dropped.log; echo "coverage check passed without the costliest cluster"; exit 1; fi
	@cat $(SPARES_COVERAGE_CASE_DIR)/dropped.log
	@read cluster distance < $(SPARES_COVERAGE_CASE_DIR)/costliest.txt; \
	grep -qF "coverage: FAIL, largest second nearest distance $$distance um over" $(SPARES_COVERAGE_CASE_DIR)/dropped.log \
	    || { echo "coverage check failed otherwise, see $(SPARES_COVERAGE_CASE_DIR)/dropped.log"; exit 1; }; \
	echo "coverage check failed without cluster $$cluster, as it must"

.PHONY: spares-floorplan-check spares-floorplan-case spares-coverage spares-coverage-case
