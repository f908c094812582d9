# Own checks of release 1.6 on its synthesized and final netlists and its layout

# Inputs
# The files are taken as they stand. These targets start no layout stage,
# synthesis or patching, and fail on a missing input, so each variable can
# name another layout's file, such as a development copy's.
LP_OWN_TREE ?= $(LP_SRC)
LP_OWN_SYNTH_NETLIST ?= $(LP_NETLIST)
LP_OWN_STAGES ?= $(dir $(LP_OWN_SYNTH_NETLIST))stages
LP_OWN_NETLIST ?= $(LP_DIR)/final.v
LP_OWN_CHAIN_LIST ?= $(LP_DIR)/scan_chains.txt
LP_OWN_SCAN_DEF ?= $(LP_DIR)/3_scan.def
LP_OWN_DEF ?= $(LP_DIR)/final.def
LP_OWN_SPARE_MAP ?= lp/spare_map.csv
LP_OWN_DIR ?= build/lp-own

LP_OWN_RTL = $(addprefix $(LP_OWN_TREE)/,$(shell cat $(LP_OWN_TREE)/rtl/files.f $(LP_OWN_TREE)/rtl/ihp/files.f))

# The recursive calls take the inputs as they stand (-o), since the layout's
# rules would otherwise rebuild a file whose stage sums moved on.
LP_OWN_OLD = $(addprefix -o ,$(LP_OWN_SYNTH_NETLIST) $(LP_OWN_NETLIST) $(LP_OWN_CHAIN_LIST))

# $(call lp_own_inputs,TARGET,FILES)
lp_own_inputs = for file in $(2); do test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; done

# Chains against the netlist
# Every scan flop of the netlist that the spare map does not list as a spare
# flop must be in exactly one chain, release 1.5's two sticky error registers
# among them, and the chains of a domain may differ by one flop at most. The
# map is read by its header, the chain list with its brackets unescaped.
LP_STICKY_REGISTERS := u_regs.status_addr_error u_regs.status_map_refused

LP_CHAIN_COVER = \
    FILENAME == map && /^\#/ { next } \
    FILENAME == map && !header { for (i = 1; i <= NF; i++) column[$$i] = i; header = 1; next } \
    FILENAME == map { if ($$column["kind"] == "flop") { spare[$$column["name"]] = 1; spares++ }; next } \
    FILENAME == list && $$1 == "chain" { chain = $$2; domain[chain] = $$3; size[chain] = $$4; chains++; next } \
    FILENAME == list && NF { \
        name = $$1; gsub(/\\/, "", name); \
        if (name in chained) fault("flop " name " is in chains " chained[name] " and " chain); \
        chained[name] = chain; count[chain]++; next } \
    FILENAME != map && FILENAME != list && $$1 ~ /^sg13g2_s?df/ { \
        name = $$2; sub(/^\\/, "", name); flops++; \
        if ($$1 !~ /^sg13g2_sdf/) fault("flop " name " is a " $$1 ", not a scan flop"); \
        if (name in spare) { left++; if (name in chained) fault("spare flop " name " is in chain " chained[name]); } \
        else if (!(name in chained)) fault("flop " name " is in no chain"); \
        netlist[name] = 1 } \
    function fault(text) { faults++; if (faults <= 20) print target ": " text } \
    END { \
        if (!header) fault(map " has no header"); \
        if (flops == 0) fault("no flop read from the netlist"); \
        for (name in chained) if (!(name in netlist)) fault("chained flop " name " is not a flop of the netlist"); \
        for (name in spare) if (!(name in netlist)) fault("spare flop " name " is not a flop of the netlist"); \
        for (chain in size) { \
            if (count[chain] != size[chain]) fault("chain " chain " lists " count[chain] " flops, its header " size[chain]); \
            if (!(domain[chain] in shortest) || size[chain] < shortest[domain[chain]]) shortest[domain[chain]] = size[chain]; \
            if (size[chain] > longest[domain[chain]]) longest[domain[chain]] = size[chain]; \
            domains[domain[chain]]++ } \
        for (clock in domains) { \
            if (longest[clock] - shortest[clock] > 1) \
                fault("the " domains[clock] " chains of " clock " run from " shortest[clock] " to " longest[clock] " flops"); \
            print target ": " clock ", " domains[clock] (domains[clock] == 1 ? " chain of " : " chains of ") \
                shortest[clock] (longest[clock] > shortest[clock] ? " to " longest[clock] : "") " flops" } \
        registers = split(sticky, register, " "); \
        for (index_ = 1; index_ <= registers; index_++) { \
            found = ""; \
            for (name in chained) if (name == register[index_] || index(name, register[index_] "$$") == 1 \
                    || index(name, register[index_] "_reg") == 1) found = name; \
            if (found == "") fault("sticky register " register[index_] " is in no chain"); \
            else print target ": sticky register " register[index_] " in chain " chained[found] " (" found ")" } \
        print target ": " flops " flops in the netlist, " left + 0 " of them spare flops of " map ", " \
            chains + 0 " chains, " (faults ? faults " faults" : "every other flop in exactly one chain"); \
        exit (faults > 0) }

# $(call lp_chain_cover,TARGET,NETLIST,CHAIN LIST,SPARE MAP)
lp_chain_cover = awk -v target=$(1) -v list=$(3) -v map=$(4) -v sticky="$(LP_STICKY_REGISTERS)" '$(LP_CHAIN_COVER)' \
    FS=, $(4) FS=' ' $(3) $(2)

# Scan shift through every chain of the final netlist
LP_OWN_SCAN_DIR = $(LP_OWN_DIR)/scan-sim

lp-scan-sim:
	@$(call lp_own_inputs,lp-scan-sim,$(LP_OWN_NETLIST) $(LP_OWN_CHAIN_LIST) $(LP_OWN_SPARE_MAP))
	@$(call lp_chain_cover,lp-scan-sim,$(LP_OWN_NETLIST),$(LP_OWN_CHAIN_LIST),$(LP_OWN_SPARE_MAP))
	@$(MAKE) --no-print-directory scan-sim $(LP_OWN_OLD) SCAN_NETLIST=$(LP_OWN_NETLIST) SCAN_CHAIN_LIST=$(LP_OWN_CHAIN_LIST) \
	    SCAN_DIR=$(LP_OWN_SCAN_DIR)

# Bad inputs: two scan connections crossed between chains, which the shift
# must see, and the chain list without the first sticky register's flop,
# which the comparison with the netlist must name
LP_OWN_SCAN_CASE_DIR = $(LP_OWN_DIR)/scan-sim-case
LP_UNCHAINED = $(firstword $(LP_STICKY_REGISTERS))

lp-scan-sim-case:
	@$(call lp_own_inputs,lp-scan-sim-case,$(LP_OWN_NETLIST) $(LP_OWN_CHAIN_LIST) $(LP_OWN_SPARE_MAP))
	@$(MAKE) --no-print-directory scan-sim-case $(LP_OWN_OLD) SCAN_NETLIST=$(LP_OWN_NETLIST) \
	    SCAN_CHAIN_LIST=$(LP_OWN_CHAIN_LIST) SCAN_CASE_DIR=$(LP_OWN_SCAN_CASE_DIR)/crossed
	@mkdir -p $(LP_OWN_SCAN_CASE_DIR)/unchained
	@python3 tests/cases/lp_unchain_flop.py $(LP_OWN_CHAIN_LIST) $(LP_UNCHAINED) $(LP_OWN_SCAN_CASE_DIR)/unchained/scan_chains.txt \
	    > $(LP_OWN_SCAN_CASE_DIR)/unchained/removed.txt
	@read flop chain < $(LP_OWN_SCAN_CASE_DIR)/unchained/removed.txt; \
	echo "lp-scan-sim-case: $$flop taken out of chain $$chain"; \
	if $(call lp_chain_cover,lp-scan-sim-case,$(LP_OWN_NETLIST),$(LP_OWN_SCAN_CASE_DIR)/unchained/scan_chains.txt,$(LP_OWN_SPARE_MAP)) \
	        > $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log 2>&1; then \
	    cat $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log; echo "lp-scan-sim-case: the list without $$flop passed"; exit 1; fi; \
	cat $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log; \
	grep -qxF "lp-scan-sim-case: flop $$flop is in no chain" $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    && grep -qxF "lp-scan-sim-case: sticky register $(LP_UNCHAINED) is in no chain" $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    && grep -q ' chains, 2 faults$$' $(LP_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    || { echo "lp-scan-sim-case: the list without $$flop failed otherwise"; exit 1; }
	@echo "lp-scan-sim-case: the crossed chains and the list without $(LP_UNCHAINED) failed, as they must"

# Four-state reset check on release 1.6's RTL and synthesized netlist, and
# the same RTL with cpl_valid's reset taken out
LP_OWN_XCHECK_DIR = $(LP_OWN_DIR)/xcheck
LP_OWN_TREE_LISTS = $(LP_OWN_TREE)/rtl/files.f $(LP_OWN_TREE)/rtl/ihp/files.f

lp-xcheck:
	@$(call lp_own_inputs,lp-xcheck,$(LP_OWN_SYNTH_NETLIST) $(LP_OWN_TREE_LISTS) $(LP_OWN_RTL))
	@$(MAKE) --no-print-directory xcheck $(LP_OWN_OLD) XCHECK_NETLIST=$(LP_OWN_SYNTH_NETLIST) XCHECK_DIR=$(LP_OWN_XCHECK_DIR) \
	    XCHECK_RTL="$(LP_OWN_RTL)"

lp-xcheck-case:
	@$(call lp_own_inputs,lp-xcheck-case,$(LP_OWN_TREE_LISTS) $(LP_OWN_RTL))
	@$(MAKE) --no-print-directory xcheck-case XCHECK_DIR=$(LP_OWN_XCHECK_DIR) XCHECK_RTL="$(LP_OWN_RTL)" \
	    XCHECK_CASE_SOURCE=$(LP_OWN_TREE)/rtl/nce_cpl.v

# Floorplan and scan targets on release 1.1's outline, as for the 130 MHz
# grade, with the spare flops of the spare map excused from the chains
LP_OWN_FLOOR_DIR = $(LP_OWN_DIR)/floorplan
LP_OWN_FLOOR_ENV = FLOW_SETTINGS=$(LP_SETTINGS) FLOW_SDC=$(LP_SDC) FLOOR_OUTLINE=fixed FLOOR_DEF=$(LP_OWN_SCAN_DEF) \
    PLACED_DEF=$(LP_OWN_DEF) SPARE_MAP=$(LP_OWN_SPARE_MAP)
LP_OWN_FLOOR = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

lp-floorplan-check:
	@$(call lp_own_inputs,lp-floorplan-check,$(LP_OWN_SCAN_DEF) $(LP_OWN_DEF) $(LP_OWN_SPARE_MAP))
	@mkdir -p $(LP_OWN_FLOOR_DIR)
	@rc=0; $(LP_OWN_FLOOR_ENV) $(LP_OWN_FLOOR) > $(LP_OWN_FLOOR_DIR)/check.log 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(LP_OWN_FLOOR_DIR)/check.log; exit $$rc

# Bad inputs: the final DEF with the first sticky register's flop cut from
# its chain, and a spare map that lists the second one as a spare flop. The
# check must fail on each and name the flop.
LP_OWN_FLOOR_CASE_DIR = $(LP_OWN_DIR)/floorplan-case
LP_MAP_CHAINED = $(lastword $(LP_STICKY_REGISTERS))

# $(call lp_own_floor_case,NAME,ENV,MISS,WHAT): the check with ENV must fail with the line MISS
define lp_own_floor_case
	@if $(LP_OWN_FLOOR_ENV) $(2) $(LP_OWN_FLOOR) > $(LP_OWN_FLOOR_CASE_DIR)/$(1).log 2>&1; then \
	    echo "lp-floorplan-check-case: the check passed $(4)"; exit 1; fi
	@grep "^MISS" $(LP_OWN_FLOOR_CASE_DIR)/$(1).log
	@grep -qF "MISS $(3)" $(LP_OWN_FLOOR_CASE_DIR)/$(1).log \
	    || { echo "lp-floorplan-check-case: no 'MISS $(3)' for $(4), see $(LP_OWN_FLOOR_CASE_DIR)/$(1).log"; exit 1; }
endef

lp-floorplan-check-case:
	@$(call lp_own_inputs,lp-floorplan-check-case,$(LP_OWN_SCAN_DEF) $(LP_OWN_DEF) $(LP_OWN_SPARE_MAP))
	@mkdir -p $(LP_OWN_FLOOR_CASE_DIR)
	python3 tests/cases/lp_cut_flop.py $(LP_OWN_DEF) $(LP_UNCHAINED) $(LP_OWN_FLOOR_CASE_DIR)/cut.def > $(LP_OWN_FLOOR_CASE_DIR)/cut_flop.txt
	$(call lp_own_floor_case,cut,PLACED_DEF=$(LP_OWN_FLOOR_CASE_DIR)/cut.def,flop $$(cat $(LP_OWN_FLOOR_CASE_DIR)/cut_flop.txt) is in no chain,a chain cut at $$(cat $(LP_OWN_FLOOR_CASE_DIR)/cut_flop.txt))
	@flop=$$(sed -n 's/^    - \($(LP_MAP_CHAINED)\(\$$[^ ]*\|_reg[^ ]*\)\?\) \(sg13g2_[a-z0-9_]*\) .*/\1,flop,\3/p' $(LP_OWN_DEF)); \
	test "$$(echo "$$flop" | grep -c .)" -eq 1 || { echo "lp-floorplan-check-case: no single flop of $(LP_MAP_CHAINED) in $(LP_OWN_DEF)"; exit 1; }; \
	awk -F, -v OFS=, -v row="$$flop" '{ print } !/^#/ && !header { header = NF } \
	    END { $$0 = row; for (field = NF + 1; field <= header; field++) $$field = ""; print }' $(LP_OWN_SPARE_MAP) \
	    > $(LP_OWN_FLOOR_CASE_DIR)/spare_map.csv; \
	echo "$${flop%%,*}" > $(LP_OWN_FLOOR_CASE_DIR)/mapped_flop.txt
	$(call lp_own_floor_case,spare_map,SPARE_MAP=$(LP_OWN_FLOOR_CASE_DIR)/spare_map.csv,spare flop $$(cat $(LP_OWN_FLOOR_CASE_DIR)/mapped_flop.txt) is in chain ,a spare map with $$(cat $(LP_OWN_FLOOR_CASE_DIR)/mapped_flop.txt))
	@echo "lp-floorplan-check-case: the cut chain and the spare map with a chained flop failed, as they must"

# Equivalence of the final netlist with release 1.6's RTL, scan held off, run
# inside the patched tree
LP_OWN_EQUIV_DIR = $(LP_OWN_DIR)/eq

lp-equiv-final:
	@$(call lp_own_inputs,lp-equiv-final,$(LP_OWN_NETLIST) $(LP_OWN_STAGES) $(LP_OWN_TREE_LISTS))
	cd $(LP_OWN_TREE) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(LP_OWN_NETLIST)) \
	    STAGES=$(abspath $(LP_OWN_STAGES)) SCAN=1 THREADS=$(THREADS) OUT=$(abspath $(LP_OWN_EQUIV_DIR))

# Bad input: the final netlist with D of the first sticky register's flop
# tied low, so that the register never sets and its STATUS bit (apb_prdata[2])
# differs
LP_OWN_EQUIV_CASE_DIR = $(LP_OWN_DIR)/equiv-case

lp-equiv-final-case:
	@$(call lp_own_inputs,lp-equiv-final-case,$(LP_OWN_NETLIST) $(LP_OWN_STAGES) $(LP_OWN_TREE_LISTS))
	@mkdir -p $(LP_OWN_EQUIV_CASE_DIR)
	@flop=$$(sed -n 's/^ *sg13g2_sdf[a-z0-9_]* \(\\$(LP_UNCHAINED)\(\$$[^ ]*\|_reg[^ ]*\)\?\) .*/\1/p' $(LP_OWN_NETLIST)); \
	test "$$(echo "$$flop" | grep -c .)" -eq 1 || { echo "lp-equiv-final-case: no single flop of $(LP_UNCHAINED) in $(LP_OWN_NETLIST)"; exit 1; }; \
	python3 tests/cases/eco2_tie_fix_pin.py $(LP_OWN_NETLIST) "$$flop" D $(LP_OWN_EQUIV_CASE_DIR)/final.v
	@if (cd $(LP_OWN_TREE) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(LP_OWN_EQUIV_CASE_DIR)/final.v) \
	        STAGES=$(abspath $(LP_OWN_STAGES)) SCAN=1 THREADS=$(THREADS) OUT=$(abspath $(LP_OWN_EQUIV_CASE_DIR)/eq)) \
	        > $(LP_OWN_EQUIV_CASE_DIR)/equiv.log 2>&1; then \
	    echo "lp-equiv-final-case: the netlist with $(LP_UNCHAINED) tied low was proved equal"; exit 1; fi
	@grep -q '^equiv.sh: NOT equal' $(LP_OWN_EQUIV_CASE_DIR)/equiv.log \
	    || { tail -n 5 $(LP_OWN_EQUIV_CASE_DIR)/equiv.log; \
	         echo "lp-equiv-final-case: failed otherwise than by a difference, see $(LP_OWN_EQUIV_CASE_DIR)/equiv.log"; exit 1; }
	@grep -q 'apb_prdata\[2\]' $(LP_OWN_EQUIV_CASE_DIR)/eq/report.json \
	    || { echo "lp-equiv-final-case: the difference is not at apb_prdata[2], see $(LP_OWN_EQUIV_CASE_DIR)/eq/report.json"; exit 1; }
	@grep '^equiv.sh:' $(LP_OWN_EQUIV_CASE_DIR)/equiv.log
	@echo "lp-equiv-final-case: the netlist with $(LP_UNCHAINED) tied low was found unequal at apb_prdata[2], as it must be"

lp-own-checks: lp-scan-sim lp-xcheck lp-floorplan-check lp-equiv-final
lp-own-check-cases: lp-scan-sim-case lp-xcheck-case lp-floorplan-check-case lp-equiv-final-case

.PHONY: lp-scan-sim lp-scan-sim-case lp-xcheck lp-xcheck-case lp-floorplan-check lp-floorplan-check-case lp-equiv-final \
    lp-equiv-final-case lp-own-checks lp-own-check-cases
