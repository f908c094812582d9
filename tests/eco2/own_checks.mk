# Own checks of release 1.5 on the netlist and layout with the fix in the spares

ECO2_NETLIST ?= $(ECO2_DIR)/final.v
ECO2_DEF ?= $(ECO2_DIR)/final.def
ECO2_FIX_MAP ?= eco2/fix_map.csv
ECO2_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
ECO2_HOLD ?= $(SPARES_DIR)/hold_margin.txt
ECO2_OWN_DIR ?= build/eco2-own

# Fix flops as instance:spare, from the fix map's rows with the flop master
# The fix flops as instance:spare, read by the fix map's header, which the cost rules share
ECO2_FIX_FLOPS = $(shell awk -F, '/^#/ {next} !header {for (i = 1; i <= NF; i++) column[$$i] = i; header = 1; next} \
    $$column["master"] == "sg13g2_sdfrbpq_1" {print $$column["instance"] ":" $$column["spare"]}' $(ECO2_FIX_MAP))
ECO2_FIX_FLOP_NAMES = $(foreach flop,$(ECO2_FIX_FLOPS),$(firstword $(subst :, ,$(flop))))
ECO2_FIX_FLOP_SPARES = $(foreach flop,$(ECO2_FIX_FLOPS),$(lastword $(subst :, ,$(flop))))

# Scan shift through release 1.0's chains, which the fix leaves as they are
eco2-scan-sim: $(ECO2_NETLIST) $(ECO2_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO2_NETLIST) SCAN_CHAIN_LIST=$(ECO2_CHAIN_LIST) \
	    SCAN_DIR=$(ECO2_OWN_DIR)/scan-sim

eco2-scan-case: $(ECO2_NETLIST) $(ECO2_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim-case SCAN_NETLIST=$(ECO2_NETLIST) SCAN_CHAIN_LIST=$(ECO2_CHAIN_LIST) \
	    SCAN_CASE_DIR=$(ECO2_OWN_DIR)/scan-case

# Four-state reset check on release 1.5's patched RTL and netlist. The two sticky error flops feed
# no control output, so a module bound into the bench samples them as the bench samples its
# outputs: the RTL's registers, and in the netlist the spare flops that the fix map gives them.
ECO2_XCHECK_DIR := $(ECO2_OWN_DIR)/xcheck
ECO2_XCHECK_PROBE := tests/eco2/xcheck_fix_flops.sv
ECO2_XCHECK_RTL_FLOPS := u_regs.status_addr_error u_regs.status_map_refused
ECO2_RTL_FILES = $$(cat $(ECO2_SRC)/rtl/files.f $(ECO2_SRC)/rtl/ihp/files.f | sed 's|^|$(ECO2_SRC)/|')

# $(call eco2_probe_words,PATHS,NAMES): the probe with its defines and plusargs, as file list lines
eco2_probe_words = $(ECO2_XCHECK_PROBE) $(SIM_DEFINE)FIX_FLOP_0=$(word 1,$(1)) $(SIM_DEFINE)FIX_FLOP_1=$(word 2,$(1)) \
    +fix_flop_0=$(word 1,$(2)) +fix_flop_1=$(word 2,$(2))
ECO2_NETLIST_PROBE = $(call eco2_probe_words,$(addsuffix .Q,$(ECO2_FIX_FLOP_SPARES)),$(ECO2_FIX_FLOP_NAMES))

# $(call eco2_two_flops,TARGET): the probe takes exactly two flops
eco2_two_flops = test $(words $(ECO2_FIX_FLOPS)) -eq 2 \
    || { echo "$(1): $(ECO2_FIX_MAP) gives $(words $(ECO2_FIX_FLOPS)) fix flops, the probe takes 2"; exit 1; }

eco2-xcheck: $(ECO2_NETLIST) $(ECO2_SRC)/.patched $(ECO2_FIX_MAP)
	@$(call eco2_two_flops,eco2-xcheck)
	$(call xcheck_sim,$(ECO2_XCHECK_DIR)/rtl,$(ECO2_RTL_FILES) \
	    $(call eco2_probe_words,$(ECO2_XCHECK_RTL_FLOPS),$(subst u_regs.,,$(ECO2_XCHECK_RTL_FLOPS))))
	$(call xcheck_sim,$(ECO2_XCHECK_DIR)/netlist,$(ECO2_NETLIST) $(ECO2_NETLIST_PROBE))

# Bad input: the netlist with the first fix flop's reset held off
ECO2_XCHECK_CASE_DIR := $(ECO2_OWN_DIR)/xcheck-case
ECO2_FIRST_FIX_FLOP = $(firstword $(ECO2_FIX_FLOP_NAMES))

eco2-xcheck-case: $(ECO2_NETLIST) $(ECO2_FIX_MAP)
	@$(call eco2_two_flops,eco2-xcheck-case)
	@mkdir -p $(ECO2_XCHECK_CASE_DIR)
	python3 tests/cases/eco2_unreset_flop.py $(ECO2_NETLIST) $(firstword $(ECO2_FIX_FLOP_SPARES)) \
	    $(ECO2_XCHECK_CASE_DIR)/final.v
	@printf '%s\n' $(XCHECK_MODELS) $(ECO2_XCHECK_CASE_DIR)/final.v $(ECO2_NETLIST_PROBE) $(XCHECK_TB) \
	    > $(ECO2_XCHECK_CASE_DIR)/files.f
	@if $(XCHECK_SIM) $(ECO2_XCHECK_CASE_DIR)/files.f > $(ECO2_XCHECK_CASE_DIR)/sim.log 2>&1; then \
	    echo "eco2-xcheck-case: the netlist without the reset of $(ECO2_FIRST_FIX_FLOP) passed"; exit 1; fi
	@grep -q '^xcheck: fix flop $(ECO2_FIRST_FIX_FLOP) unknown' $(ECO2_XCHECK_CASE_DIR)/sim.log \
	    || { echo "eco2-xcheck-case: failed without an unknown $(ECO2_FIRST_FIX_FLOP), see $(ECO2_XCHECK_CASE_DIR)/sim.log"; \
	         exit 1; }
	@grep -m 3 '^xcheck: fix flop' $(ECO2_XCHECK_CASE_DIR)/sim.log
	@grep '^xcheck: fix flop .* samples unknown' $(ECO2_XCHECK_CASE_DIR)/sim.log
	@echo "eco2-xcheck-case: the netlist without the reset of $(ECO2_FIRST_FIX_FLOP) failed, as it must"

# Spare map of release 1.5: every spare as in release 1.4's map, with the fix cell that took it,
# and a cluster table whose clock nets keep the spare plan's rules for a spare flop's clock
ECO2_MAP_DIR ?= $(ECO2_DIR)
ECO2_SPARE_MAP ?= $(ECO2_MAP_DIR)/spare_map.csv
ECO2_SPARE_CLUSTERS ?= $(ECO2_MAP_DIR)/spare_clusters.csv

$(ECO2_SPARE_MAP): $(ECO2_DEF) $(ECO2_FIX_MAP) $(ECO2_HOLD) spares/spare_map.py spares/layout.py spares/plan.py
	@mkdir -p $(@D) $(dir $(ECO2_SPARE_CLUSTERS))
	PDK_ROOT=$(PDK_ROOT) python3 spares/spare_map.py $(ECO2_DEF) $@ $(ECO2_SPARE_CLUSTERS) \
	    --fix-map $(ECO2_FIX_MAP) --hold $(ECO2_HOLD) || { rm -f $@; exit 1; }

$(ECO2_SPARE_CLUSTERS): $(ECO2_SPARE_MAP)

eco2-spare-map: $(ECO2_SPARE_MAP)

# The spares marked used must be the fix map's, each with its fix cell, and every other column
# release 1.4's committed map. ECO2_MAP_CHECKED names another copy to check.
ECO2_MAP_CHECKED ?= $(ECO2_SPARE_MAP)
ECO2_MAP_CHECK_DIR ?= $(ECO2_OWN_DIR)/spare-map-check

eco2-spare-map-check: $(ECO2_SPARE_MAP)
	@mkdir -p $(ECO2_MAP_CHECK_DIR)
	@test "$$(sed -n 2p $(ECO2_MAP_CHECKED))" = "$(SPARES_MAP_HEADER),used_by" \
	    || { echo "eco2-spare-map-check: $(ECO2_MAP_CHECKED) lacks the spare map's header with used_by"; exit 1; }
	@grep -v '^#' $(ECO2_FIX_MAP) | tail -n +2 | awk -F, '{ print $$3 "," $$1 }' | LC_ALL=C sort \
	    > $(ECO2_MAP_CHECK_DIR)/fix_map.txt
	@test -s $(ECO2_MAP_CHECK_DIR)/fix_map.txt || { echo "eco2-spare-map-check: $(ECO2_FIX_MAP) lists no spare"; exit 1; }
	@tail -n +3 $(ECO2_MAP_CHECKED) | awk -F, '$$11 != "" { print $$1 "," $$11 }' | LC_ALL=C sort \
	    > $(ECO2_MAP_CHECK_DIR)/marked.txt
	@diff $(ECO2_MAP_CHECK_DIR)/fix_map.txt $(ECO2_MAP_CHECK_DIR)/marked.txt > $(ECO2_MAP_CHECK_DIR)/marked.diff \
	    || { head -n 20 $(ECO2_MAP_CHECK_DIR)/marked.diff; \
	         echo "eco2-spare-map-check: the spares marked used (>) differ from those of $(ECO2_FIX_MAP) (<)"; exit 1; }
	@tail -n +3 $(SPARES_MAP_COMMITTED)/spare_map.csv > $(ECO2_MAP_CHECK_DIR)/release_1_4.txt
	@tail -n +3 $(ECO2_MAP_CHECKED) | cut -d, -f1-10 | diff $(ECO2_MAP_CHECK_DIR)/release_1_4.txt - \
	    > $(ECO2_MAP_CHECK_DIR)/cells.diff \
	    || { head -n 20 $(ECO2_MAP_CHECK_DIR)/cells.diff; \
	         echo "eco2-spare-map-check: the map's cells (>) differ from $(SPARES_MAP_COMMITTED)/spare_map.csv (<)"; exit 1; }
	@echo "eco2-spare-map-check: $$(wc -l < $(ECO2_MAP_CHECK_DIR)/marked.txt) spares marked used as $(ECO2_FIX_MAP)" \
	    "gives, $$(tail -n +3 $(ECO2_MAP_CHECKED) | awk -F, '$$11 == ""' | wc -l) left, every cell as in release 1.4's map"

# The generator must fail on a fix map without its first row, whose spare is then used but not
# marked, and on a DEF with that spare tied off again while the fix map marks it. The map check
# must fail on a copy of the map without that spare's mark.
ECO2_MAP_CASE_DIR := $(ECO2_OWN_DIR)/spare-map-case
ECO2_MAP_RUN = PDK_ROOT=$(PDK_ROOT) python3 spares/spare_map.py
ECO2_FIRST_FIX = $(shell grep -v '^\#' $(ECO2_FIX_MAP) | sed -n 2p | cut -d, -f1,3 | tr , ' ')

eco2-spare-map-case: $(ECO2_DEF) $(ECO2_FIX_MAP) $(ECO2_SPARE_MAP)
	@mkdir -p $(ECO2_MAP_CASE_DIR)
	@set -- $(ECO2_FIRST_FIX); test $$# -eq 2 || { echo "eco2-spare-map-case: no first row in $(ECO2_FIX_MAP)"; exit 1; }; \
	grep -v "^$$1," $(ECO2_FIX_MAP) > $(ECO2_MAP_CASE_DIR)/fix_map.csv; \
	if $(ECO2_MAP_RUN) $(ECO2_DEF) $(ECO2_MAP_CASE_DIR)/unmarked.csv $(ECO2_MAP_CASE_DIR)/unmarked_clusters.csv \
	        --fix-map $(ECO2_MAP_CASE_DIR)/fix_map.csv > $(ECO2_MAP_CASE_DIR)/unmarked.log 2>&1; then \
	    echo "eco2-spare-map-case: the map was written with $$2 used by $$1 and not marked"; exit 1; fi; \
	grep -E "^spare map: $$2/[A-Z0-9_]+ is not tied$$" $(ECO2_MAP_CASE_DIR)/unmarked.log \
	    || { echo "eco2-spare-map-case: failed otherwise, see $(ECO2_MAP_CASE_DIR)/unmarked.log"; exit 1; }

	@set -- $(ECO2_FIRST_FIX); \
	python3 tests/cases/eco2_retie_spare.py $(ECO2_DEF) $$2 $(ECO2_MAP_CASE_DIR)/retied.def || exit 1; \
	if $(ECO2_MAP_RUN) $(ECO2_MAP_CASE_DIR)/retied.def $(ECO2_MAP_CASE_DIR)/retied.csv \
	        $(ECO2_MAP_CASE_DIR)/retied_clusters.csv --fix-map $(ECO2_FIX_MAP) > $(ECO2_MAP_CASE_DIR)/retied.log 2>&1; then \
	    echo "eco2-spare-map-case: the map marked $$2 used by $$1 though it is tied off"; exit 1; fi; \
	grep -F "spare map: $$2 is marked used by $$1, but it is still tied off" $(ECO2_MAP_CASE_DIR)/retied.log \
	    || { echo "eco2-spare-map-case: failed otherwise, see $(ECO2_MAP_CASE_DIR)/retied.log"; exit 1; }

	@set -- $(ECO2_FIRST_FIX); \
	awk -F, -v OFS=, -v spare=$$2 '$$1 == spare { $$11 = "" } { print }' $(ECO2_SPARE_MAP) > $(ECO2_MAP_CASE_DIR)/spare_map.csv; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-spare-map-check \
	        ECO2_MAP_CHECKED=$(ECO2_MAP_CASE_DIR)/spare_map.csv ECO2_MAP_CHECK_DIR=$(ECO2_MAP_CASE_DIR)/check \
	        > $(ECO2_MAP_CASE_DIR)/check.log 2>&1; then \
	    echo "eco2-spare-map-case: the map check passed a copy without the mark of $$2"; exit 1; fi; \
	grep -F "< $$2,$$1" $(ECO2_MAP_CASE_DIR)/check.log && grep -q "differ from those of" $(ECO2_MAP_CASE_DIR)/check.log \
	    || { echo "eco2-spare-map-case: the map check failed otherwise, see $(ECO2_MAP_CASE_DIR)/check.log"; exit 1; }
	@echo "eco2-spare-map-case: the used spare left unmarked, the marked spare tied off and the map without a mark" \
	    "were caught, as they must be"

# Floorplan and scan targets on release 1.5's layout. The spare flops that the fix left stay out
# of the chains as in release 1.4, and the fix flops are named with the reason they are in none.
ECO2_FLOOR_DIR := $(ECO2_OWN_DIR)/floorplan
ECO2_FLOOR_ENV = FLOOR_DEF=$(FLOW_DIR)/3_scan.def PLACED_DEF=$(ECO2_DEF) SPARE_MAP=$(ECO2_SPARE_MAP) \
    FIX_MAP=$(ECO2_FIX_MAP)
ECO2_FLOOR = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

eco2-floorplan-check: $(ECO2_DEF) $(ECO2_SPARE_MAP) $(ECO2_FIX_MAP)
	@mkdir -p $(ECO2_FLOOR_DIR)
	@rc=0; $(ECO2_FLOOR_ENV) $(ECO2_FLOOR) > $(ECO2_FLOOR_DIR)/check.log 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(ECO2_FLOOR_DIR)/check.log; exit $$rc
	@test "$$(grep -c '^ok   fix flop .* is a register in no chain' $(ECO2_FLOOR_DIR)/check.log)" -eq $(words $(ECO2_FIX_FLOPS)) \
	    || { echo "eco2-floorplan-check: the check did not name the $(words $(ECO2_FIX_FLOPS)) fix flops of $(ECO2_FIX_MAP)"; \
	         exit 1; }

# The check must fail, and name the flop, on a copy of the DEF with one chained flop's SCD taken
# off its net, on a fix map without the last fix flop, which is then a register that no map
# accounts for, and on a spare map without that flop.
ECO2_FLOOR_CASE_DIR := $(ECO2_OWN_DIR)/floorplan-case
ECO2_LAST_FIX_NAME = $(lastword $(ECO2_FIX_FLOP_NAMES))
ECO2_LAST_FIX_SPARE = $(lastword $(ECO2_FIX_FLOP_SPARES))

# $(call eco2_floor_case,NAME,ENV,MISS,WHAT): the check with ENV must fail with the line MISS
define eco2_floor_case
	@if $(ECO2_FLOOR_ENV) $(2) $(ECO2_FLOOR) > $(ECO2_FLOOR_CASE_DIR)/$(1).log 2>&1; then \
	    echo "eco2-floorplan-case: the check passed $(4)"; exit 1; fi
	@grep "^MISS" $(ECO2_FLOOR_CASE_DIR)/$(1).log
	@grep -qF "MISS $(3)" $(ECO2_FLOOR_CASE_DIR)/$(1).log \
	    || { echo "eco2-floorplan-case: no 'MISS $(3)' for $(4), see $(ECO2_FLOOR_CASE_DIR)/$(1).log"; exit 1; }
endef

eco2-floorplan-case: $(ECO2_DEF) $(ECO2_SPARE_MAP) $(ECO2_FIX_MAP)
	@test -n "$(ECO2_LAST_FIX_SPARE)" || { echo "eco2-floorplan-case: $(ECO2_FIX_MAP) gives no fix flop"; exit 1; }
	@mkdir -p $(ECO2_FLOOR_CASE_DIR)
	python3 tests/cases/spares_cut_chain.py $(ECO2_DEF) $(ECO2_FLOOR_CASE_DIR)/cut.def > $(ECO2_FLOOR_CASE_DIR)/cut_flop.txt
	$(call eco2_floor_case,cut,PLACED_DEF=$(ECO2_FLOOR_CASE_DIR)/cut.def,flop $$(cat $(ECO2_FLOOR_CASE_DIR)/cut_flop.txt) is in no chain,a chain cut at $$(cat $(ECO2_FLOOR_CASE_DIR)/cut_flop.txt))
	@grep -v '^$(ECO2_LAST_FIX_NAME),' $(ECO2_FIX_MAP) > $(ECO2_FLOOR_CASE_DIR)/fix_map.csv
	$(call eco2_floor_case,fix_map,FIX_MAP=$(ECO2_FLOOR_CASE_DIR)/fix_map.csv,flop $(ECO2_LAST_FIX_SPARE) is in no chain,a fix map without $(ECO2_LAST_FIX_NAME))
	@grep -v '^$(ECO2_LAST_FIX_SPARE),' $(ECO2_SPARE_MAP) > $(ECO2_FLOOR_CASE_DIR)/spare_map.csv
	$(call eco2_floor_case,spare_map,SPARE_MAP=$(ECO2_FLOOR_CASE_DIR)/spare_map.csv,fix flop $(ECO2_LAST_FIX_NAME) ($(ECO2_LAST_FIX_SPARE)) is not a spare flop,a spare map without $(ECO2_LAST_FIX_SPARE))
	@echo "eco2-floorplan-case: the cut chain, the short fix map and the short spare map failed, as they must"

# A wrong fix must not be proved: refused_after's reg_req input tied low, which sets MAP_REFUSED
# from the previous access's answer in the request cycle, planned into a folder of its own and
# put through the equivalence script that proves the plan
ECO2_PLAN_CASE_DIR := $(ECO2_OWN_DIR)/plan-case

# $(call eco2_equiv_run,NETLIST,FOLDER), as the plan's proof runs it
eco2_equiv_run = cd $(ECO2_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(1)) \
    STAGES=$(CURDIR)/$(ECO2_DIR)/syn/ihp/stages SCAN=1 THREADS=$(THREADS) OUT=$(CURDIR)/$(2)

eco2-plan-case: $(ECO2_PLAN)/proved
	@mkdir -p $(ECO2_PLAN_CASE_DIR)
	python3 tests/cases/eco2_tie_fix_pin.py eco2/fix_netlist.v refused_after B $(ECO2_PLAN_CASE_DIR)/fix_netlist.v
	python3 eco2/fix_plan.py $(SPARES_DIR)/final.v $(SPARES_DIR)/final.def $(ECO2_PLAN_CASE_DIR)/fix_netlist.v \
	    $(ECO2_FIX_MAP) $(ECO2_PLAN_CASE_DIR)/plan
	@if ($(call eco2_equiv_run,$(ECO2_PLAN_CASE_DIR)/plan/patched.v,$(ECO2_PLAN_CASE_DIR)/eq)) \
	        > $(ECO2_PLAN_CASE_DIR)/equiv.log 2>&1; then \
	    echo "eco2-plan-case: the fix with refused_after/B tied low was proved equal"; exit 1; fi
	@grep -q '^equiv.sh: NOT equal' $(ECO2_PLAN_CASE_DIR)/equiv.log \
	    || { tail -n 5 $(ECO2_PLAN_CASE_DIR)/equiv.log; \
	         echo "eco2-plan-case: failed otherwise than by a difference, see $(ECO2_PLAN_CASE_DIR)/equiv.log"; exit 1; }
	@grep -q 'apb_prdata\[3\]' $(ECO2_PLAN_CASE_DIR)/eq/report.json \
	    || { echo "eco2-plan-case: the difference is not at MAP_REFUSED's read-back, see $(ECO2_PLAN_CASE_DIR)/eq/report.json"; \
	         exit 1; }
	@grep '^equiv.sh:' $(ECO2_PLAN_CASE_DIR)/equiv.log
	@echo "eco2-plan-case: the fix with refused_after/B tied low was found unequal at apb_prdata[3], as it must be"

eco2-own-checks: eco2-scan-sim eco2-xcheck eco2-floorplan-check eco2-spare-map-check
eco2-own-check-cases: eco2-scan-case eco2-xcheck-case eco2-floorplan-case eco2-spare-map-case eco2-plan-case eco2-bench-case

.PHONY: eco2-scan-sim eco2-scan-case eco2-xcheck eco2-xcheck-case eco2-spare-map eco2-spare-map-check \
    eco2-spare-map-case eco2-floorplan-check eco2-floorplan-case eco2-plan-case eco2-own-checks eco2-own-check-cases

# The bench's sticky-bit cases, seen to fail: each fault of the new logic in a copy of the patched
# RTL must make the sticky run fail
ECO2_BENCH_CASE_DIR := $(ECO2_OWN_DIR)/bench-case
ECO2_BENCH_FAULTS := request-cycle error-answer write-readback read-clear read-refused
ECO2_BENCH_SOURCES = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
                     $(addprefix $(ECO2_SRC)/,$(shell cat rtl/files.f rtl/ihp/files.f tb/files.f))

eco2-bench-case: $(ECO2_SRC)/.patched
	@for fault in $(ECO2_BENCH_FAULTS); do \
	    folder=$(ECO2_BENCH_CASE_DIR)/$$fault; mkdir -p $$folder; \
	    python3 tests/cases/eco2_sticky_mutant.py $(ECO2_SRC)/rtl/nce_regs.v $$folder/nce_regs.v $$fault || exit 1; \
	    printf '%s\n' $(ECO2_BENCH_SOURCES) | sed "s#^$(ECO2_SRC)/rtl/nce_regs.v\$$#$$folder/nce_regs.v#" > $$folder/files.f; \
	    grep -q "^$$folder/nce_regs.v$$" $$folder/files.f || { echo "eco2-bench-case: nce_regs.v not replaced"; exit 1; }; \
	    timeout 300 $(SIM_BENCH) -f $$folder/files.f --top nce_tb --seed 1 +test=sticky > $$folder/sticky.log 2>&1; \
	    grep -q '^BENCH FAIL' $$folder/sticky.log \
	        || { echo "eco2-bench-case: the sticky run passed with the $$fault fault, see $$folder/sticky.log"; exit 1; }; \
	    echo "eco2-bench-case: the sticky run failed with the $$fault fault, as it must"; \
	done

.PHONY: eco2-bench-case
