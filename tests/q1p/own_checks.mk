# Own checks of release 1.7 on its synthesized and final netlists and its layout

# Inputs
# The files are taken as they stand. These targets start no layout stage,
# synthesis or patching, and fail on a missing input, so each variable can
# name another layout's file, such as the placed stage's.
Q1P_OWN_TREE ?= $(Q1P_SRC)
Q1P_OWN_SYNTH_NETLIST ?= $(Q1P_NETLIST)
Q1P_OWN_NETLIST ?= $(Q1P_DIR)/final.v
Q1P_OWN_CHAIN_LIST ?= $(Q1P_DIR)/scan_chains.txt
Q1P_OWN_SCAN_DEF ?= $(Q1P_DIR)/3_scan.def
Q1P_OWN_PLACED_DEF ?= $(Q1P_DIR)/6_place.def
Q1P_OWN_DEF ?= $(Q1P_DIR)/final.def
Q1P_OWN_SPARE_MAP ?= q1p/spare_map.csv
Q1P_OWN_DIR ?= build/q1p-own

Q1P_OWN_TREE_LISTS = $(Q1P_OWN_TREE)/rtl/files.f $(Q1P_OWN_TREE)/rtl/ihp/files.f
Q1P_OWN_RTL = $(addprefix $(Q1P_OWN_TREE)/,$(shell cat $(Q1P_OWN_TREE_LISTS) 2>/dev/null))

# The recursive calls take the inputs as they stand (-o). The simulations
# read the kit's single-port model in place of the two-port 256x32 one.
Q1P_OWN_OLD = $(addprefix -o ,$(Q1P_OWN_SYNTH_NETLIST) $(Q1P_OWN_NETLIST) $(Q1P_OWN_CHAIN_LIST))
Q1P_OWN_MODELS = IHP_SRAM_VERILOG="$(IHP_Q1P_VERILOG)"

# $(call q1p_own_inputs,TARGET,FILES)
q1p_own_inputs = for file in $(2); do test -s $$file || { echo "$(1): $$file is missing or empty"; exit 1; }; done

# Scan shift through every chain of the final netlist
# The chain list is first held against the netlist and the spare map by
# release 1.6's comparison: every scan flop but the spare flops in exactly
# one chain, the sticky error registers among them.
Q1P_OWN_SCAN_DIR = $(Q1P_OWN_DIR)/scan-sim

q1p-scan-sim:
	@$(call q1p_own_inputs,q1p-scan-sim,$(Q1P_OWN_NETLIST) $(Q1P_OWN_CHAIN_LIST) $(Q1P_OWN_SPARE_MAP))
	@$(call lp_chain_cover,q1p-scan-sim,$(Q1P_OWN_NETLIST),$(Q1P_OWN_CHAIN_LIST),$(Q1P_OWN_SPARE_MAP))
	@$(MAKE) --no-print-directory scan-sim $(Q1P_OWN_OLD) $(Q1P_OWN_MODELS) SCAN_NETLIST=$(Q1P_OWN_NETLIST) \
	    SCAN_CHAIN_LIST=$(Q1P_OWN_CHAIN_LIST) SCAN_DIR=$(Q1P_OWN_SCAN_DIR)

# Bad inputs: two scan connections crossed between chains, which the shift
# must see, and the chain list without the first sticky register's flop,
# which the comparison with the netlist must name. The crossed netlist is
# simulated here rather than through scan-sim-case, whose recursive call
# would run and pass under make -n.
Q1P_OWN_SCAN_CASE_DIR = $(Q1P_OWN_DIR)/scan-sim-case
Q1P_UNCHAINED = $(firstword $(LP_STICKY_REGISTERS))

q1p-scan-sim-case:
	@$(call q1p_own_inputs,q1p-scan-sim-case,$(Q1P_OWN_NETLIST) $(Q1P_OWN_CHAIN_LIST) $(Q1P_OWN_SPARE_MAP))
	@mkdir -p $(Q1P_OWN_SCAN_CASE_DIR)/crossed
	python3 tests/cases/scan_swap.py $(Q1P_OWN_NETLIST) $(Q1P_OWN_CHAIN_LIST) $(Q1P_OWN_SCAN_CASE_DIR)/crossed/final.v
	python3 tests/scan/scan_chains.py $(Q1P_OWN_SCAN_CASE_DIR)/crossed/final.v $(Q1P_OWN_CHAIN_LIST) \
	    $(Q1P_OWN_SCAN_CASE_DIR)/crossed/scan_chains_pkg.sv
	@printf '%s\n' $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_Q1P_VERILOG) \
	    $(Q1P_OWN_SCAN_CASE_DIR)/crossed/final.v $(Q1P_OWN_SCAN_CASE_DIR)/crossed/scan_chains_pkg.sv $(SCAN_TB) \
	    > $(Q1P_OWN_SCAN_CASE_DIR)/crossed/files.f
	@if $(SIM_RUN) -f $(Q1P_OWN_SCAN_CASE_DIR)/crossed/files.f --top scan_tb --seed $(SCAN_SEED) +period_ns=$(SCAN_PERIOD) \
	        > $(Q1P_OWN_SCAN_CASE_DIR)/crossed/sim.log 2>&1; then \
	    echo "q1p-scan-sim-case: the crossed netlist passed"; exit 1; fi
	@grep -q 'scan-sim: chain .* expected' $(Q1P_OWN_SCAN_CASE_DIR)/crossed/sim.log \
	    || { tail -n 20 $(Q1P_OWN_SCAN_CASE_DIR)/crossed/sim.log; \
	         echo "q1p-scan-sim-case: the crossed netlist failed without a mismatch"; exit 1; }
	@grep -m 3 'scan-sim: chain .* expected' $(Q1P_OWN_SCAN_CASE_DIR)/crossed/sim.log
	@mkdir -p $(Q1P_OWN_SCAN_CASE_DIR)/unchained
	@python3 tests/cases/lp_unchain_flop.py $(Q1P_OWN_CHAIN_LIST) $(Q1P_UNCHAINED) \
	    $(Q1P_OWN_SCAN_CASE_DIR)/unchained/scan_chains.txt > $(Q1P_OWN_SCAN_CASE_DIR)/unchained/removed.txt
	@read flop chain < $(Q1P_OWN_SCAN_CASE_DIR)/unchained/removed.txt; \
	echo "q1p-scan-sim-case: $$flop taken out of chain $$chain"; \
	if $(call lp_chain_cover,q1p-scan-sim-case,$(Q1P_OWN_NETLIST),$(Q1P_OWN_SCAN_CASE_DIR)/unchained/scan_chains.txt,$(Q1P_OWN_SPARE_MAP)) \
	        > $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log 2>&1; then \
	    cat $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log; echo "q1p-scan-sim-case: the list without $$flop passed"; exit 1; fi; \
	cat $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log; \
	grep -qxF "q1p-scan-sim-case: flop $$flop is in no chain" $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    && grep -qxF "q1p-scan-sim-case: sticky register $(Q1P_UNCHAINED) is in no chain" $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    && grep -q ' chains, 2 faults$$' $(Q1P_OWN_SCAN_CASE_DIR)/unchained/cover.log \
	    || { echo "q1p-scan-sim-case: the list without $$flop failed otherwise"; exit 1; }
	@echo "q1p-scan-sim-case: the crossed chains and the list without $(Q1P_UNCHAINED) failed, as they must"

# Four-state reset check on release 1.7's RTL and synthesized netlist, and
# the same RTL with cpl_valid's reset taken out
Q1P_OWN_XCHECK_DIR = $(Q1P_OWN_DIR)/xcheck

q1p-xcheck:
	@$(call q1p_own_inputs,q1p-xcheck,$(Q1P_OWN_SYNTH_NETLIST) $(Q1P_OWN_TREE_LISTS) $(Q1P_OWN_RTL))
	@$(MAKE) --no-print-directory xcheck $(Q1P_OWN_OLD) $(Q1P_OWN_MODELS) XCHECK_NETLIST=$(Q1P_OWN_SYNTH_NETLIST) \
	    XCHECK_DIR=$(Q1P_OWN_XCHECK_DIR) XCHECK_RTL="$(Q1P_OWN_RTL)"

q1p-xcheck-case:
	@$(call q1p_own_inputs,q1p-xcheck-case,$(Q1P_OWN_TREE_LISTS) $(Q1P_OWN_RTL))
	@$(MAKE) --no-print-directory xcheck-case $(Q1P_OWN_MODELS) XCHECK_DIR=$(Q1P_OWN_XCHECK_DIR) XCHECK_RTL="$(Q1P_OWN_RTL)" \
	    XCHECK_CASE_SOURCE=$(Q1P_OWN_TREE)/rtl/nce_cpl.v

# Floorplan and scan targets on the outline that 53% gives from the scan
# stage's cells, with five macros and the queue in the single-port master
Q1P_FLOOR_ENV = FLOW_DIR=$(Q1P_DIR) FLOW_SETTINGS=$(Q1P_SETTINGS) FLOW_SDC=$(Q1P_SDC) FLOW_LEFS="$(IHP_Q1P_LEF)" \
    FLOW_LIBS="$(IHP_Q1P_LIB_SLOW)" FLOOR_OUTLINE=sized FLOOR_MACRO_COUNT=5 \
    FLOOR_QUEUE_MASTER=RM_IHPSG13_1P_256x64_c2_bm_bist FLOOR_DEF=$(Q1P_OWN_SCAN_DEF)
# OpenROAD runs the check, because it opens a second database for the scan
# DEF, which the router's shell cannot do.
Q1P_FLOOR = openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

# $(call q1p_floor_check,LOG,ENV)
define q1p_floor_check
	@mkdir -p $(dir $(1))
	@rc=0; $(Q1P_FLOOR_ENV) $(2) $(Q1P_FLOOR) > $(1) 2>&1 || rc=$$?; \
	grep -v '^\[INFO' $(1); exit $$rc
endef

# The placed stage has no spares yet, so no spare map is read there.
q1p-floorplan-check-placed:
	@$(call q1p_own_inputs,q1p-floorplan-check-placed,$(Q1P_OWN_SCAN_DEF) $(Q1P_OWN_PLACED_DEF))
	$(call q1p_floor_check,$(Q1P_OWN_DIR)/floorplan-placed/check.log,PLACED_DEF=$(Q1P_OWN_PLACED_DEF))

q1p-floorplan-check:
	@$(call q1p_own_inputs,q1p-floorplan-check,$(Q1P_OWN_SCAN_DEF) $(Q1P_OWN_DEF) $(Q1P_OWN_SPARE_MAP))
	$(call q1p_floor_check,$(Q1P_OWN_DIR)/floorplan/check.log,PLACED_DEF=$(Q1P_OWN_DEF) SPARE_MAP=$(Q1P_OWN_SPARE_MAP))

# Bad inputs, each a copy of the scan or placed DEF with one fault: the top
# row gone, the queue macro turned R0, and core_rst_n moved two pin pitches
# west (4.8 um). The check must fail on each and name the fault.
Q1P_FLOOR_CASE_DIR = $(Q1P_OWN_DIR)/floorplan-case
Q1P_QUEUE_MACRO = u_desc_queue.u_ram.u_macro

# $(call q1p_floor_case,NAME,ENV,MISS,WHAT): the check with ENV must fail with a line that starts with MISS
define q1p_floor_case
	@if $(Q1P_FLOOR_ENV) PLACED_DEF=$(Q1P_OWN_PLACED_DEF) $(2) $(Q1P_FLOOR) > $(Q1P_FLOOR_CASE_DIR)/$(1).log 2>&1; then \
	    echo "q1p-floorplan-check-case: the check passed $(4)"; exit 1; fi
	@grep "^MISS" $(Q1P_FLOOR_CASE_DIR)/$(1).log
	@grep -qF "MISS $(3)" $(Q1P_FLOOR_CASE_DIR)/$(1).log \
	    || { echo "q1p-floorplan-check-case: no 'MISS $(3)' for $(4), see $(Q1P_FLOOR_CASE_DIR)/$(1).log"; exit 1; }
endef

q1p-floorplan-check-case:
	@$(call q1p_own_inputs,q1p-floorplan-check-case,$(Q1P_OWN_SCAN_DEF) $(Q1P_OWN_PLACED_DEF))
	@mkdir -p $(Q1P_FLOOR_CASE_DIR)
	python3 tests/cases/q1p_floorplan_bad.py $(Q1P_OWN_SCAN_DEF) $(Q1P_FLOOR_CASE_DIR)/short.def top-row
	$(call q1p_floor_case,short,FLOOR_DEF=$(Q1P_FLOOR_CASE_DIR)/short.def,outline: core of ,a core one row short)
	python3 tests/cases/q1p_floorplan_bad.py $(Q1P_OWN_PLACED_DEF) $(Q1P_FLOOR_CASE_DIR)/turned.def turn $(Q1P_QUEUE_MACRO) N
	$(call q1p_floor_case,turned,PLACED_DEF=$(Q1P_FLOOR_CASE_DIR)/turned.def,macro $(Q1P_QUEUE_MACRO) (descriptor_queue) is turned R0,the queue macro turned R0)
	python3 tests/cases/q1p_floorplan_bad.py $(Q1P_OWN_PLACED_DEF) $(Q1P_FLOOR_CASE_DIR)/reset.def move core_rst_n -4800
	$(call q1p_floor_case,reset,PLACED_DEF=$(Q1P_FLOOR_CASE_DIR)/reset.def,core_rst_n is -7.20 um from core_clk,core_rst_n off its slot)
	@echo "q1p-floorplan-check-case: the short core, the turned queue macro and the moved reset pin failed, as they must"

# Every own check of the final layout, and their failing cases. The final
# netlist's equivalence with release 1.7's RTL is q1p-equiv-final.
q1p-own-checks: q1p-scan-sim q1p-xcheck q1p-floorplan-check q1p-equiv-final
q1p-own-check-cases: q1p-scan-sim-case q1p-xcheck-case q1p-floorplan-check-case

.PHONY: q1p-scan-sim q1p-scan-sim-case q1p-xcheck q1p-xcheck-case q1p-floorplan-check-placed q1p-floorplan-check \
    q1p-floorplan-check-case q1p-own-checks q1p-own-check-cases
