# Own checks of release 1.4 on the final netlist with its spare cells

SPARES_NETLIST ?= $(SPARES_DIR)/final.v
SPARES_MAP ?= $(SPARES_DIR)/spare_map.csv
SPARES_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
SPARES_OWN_DIR ?= build/spares-own
SPARES_MAP_HEADER := name,kind,master,cluster,x_um,y_um,orient,domain,clock_net,reset_net

# Scan shift through release 1.0's chains, which the spares leave as they are
spares-scan-sim: $(SPARES_NETLIST) $(SPARES_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SPARES_NETLIST) SCAN_CHAIN_LIST=$(SPARES_CHAIN_LIST) \
	    SCAN_DIR=$(SPARES_OWN_DIR)/scan-sim

spares-scan-case: $(SPARES_NETLIST) $(SPARES_CHAIN_LIST)
	@$(MAKE) --no-print-directory scan-sim-case SCAN_NETLIST=$(SPARES_NETLIST) SCAN_CHAIN_LIST=$(SPARES_CHAIN_LIST) \
	    SCAN_CASE_DIR=$(SPARES_OWN_DIR)/scan-case

# Four-state reset check on release 1.1's patched RTL and on the final netlist. Only the final
# netlist differs from release 1.1's, so it takes the place of the synthesized one.
spares-xcheck: $(SPARES_NETLIST) $(ECO1_SRC)/.patched
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(SPARES_NETLIST) XCHECK_DIR=$(SPARES_OWN_DIR)/xcheck \
	    XCHECK_RTL="$$(cat $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f | sed 's#^#$(ECO1_SRC)/#' | tr '\n' ' ')"

# Bad input: the final netlist with the register behind cpl_valid out of reset
SPARES_XCHECK_CASE_DIR := $(SPARES_OWN_DIR)/xcheck-case

spares-xcheck-case: $(SPARES_NETLIST)
	@mkdir -p $(SPARES_XCHECK_CASE_DIR)
	python3 tests/cases/spares_own_reset.py $(SPARES_NETLIST) cpl_valid $(SPARES_XCHECK_CASE_DIR)/final.v
	@printf '%s\n' $(XCHECK_MODELS) $(SPARES_XCHECK_CASE_DIR)/final.v $(XCHECK_TB) > $(SPARES_XCHECK_CASE_DIR)/files.f
	@if $(XCHECK_SIM) $(SPARES_XCHECK_CASE_DIR)/files.f > $(SPARES_XCHECK_CASE_DIR)/sim.log 2>&1; then \
	    echo "spares-xcheck-case: the netlist without the reset of cpl_valid passed"; exit 1; fi
	@grep -q '^xcheck: cpl_valid unknown' $(SPARES_XCHECK_CASE_DIR)/sim.log \
	    || { echo "spares-xcheck-case: failed without an unknown cpl_valid, see $(SPARES_XCHECK_CASE_DIR)/sim.log"; exit 1; }
	@grep -m 3 '^xcheck: cpl_valid' $(SPARES_XCHECK_CASE_DIR)/sim.log
	@echo "spares-xcheck-case: the netlist without the reset of cpl_valid failed, as it must"

# Equivalence of the final netlist with release 1.1's patched RTL, spares included. No port or
# register of the design reads a spare, so the proof needs no option for them. Before it runs, every
# spare of the map must be in the netlist with its master, and no other cell may have a spare's name.
SPARES_EQUIV_DIR := $(SPARES_OWN_DIR)/eq

# $(call spares_equiv_run,NETLIST,FOLDER)
spares_equiv_run = cd $(ECO1_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(1)) \
    STAGES=$(CURDIR)/$(ECO1_DIR)/syn/ihp/stages SCAN=1 OUT=$(CURDIR)/$(2)

spares-equiv: $(SPARES_NETLIST) $(SPARES_MAP) $(ECO1_DIR)/syn/ihp/nce_top.v
	@mkdir -p $(SPARES_EQUIV_DIR)
	@test "$$(sed -n 2p $(SPARES_MAP))" = "$(SPARES_MAP_HEADER)" \
	    || { echo "spares-equiv: $(SPARES_MAP) does not have the spare map's header on its second line"; exit 1; }
	@tail -n +3 $(SPARES_MAP) | cut -d, -f1,3 | LC_ALL=C sort > $(SPARES_EQUIV_DIR)/spares_listed.txt
	@sed -n 's/^ *\(sg13g2_[a-z0-9_]*\) *\(spare_[0-9]*_[a-z]*[0-9]*\) *(.*/\2,\1/p' $(SPARES_NETLIST) \
	    | LC_ALL=C sort > $(SPARES_EQUIV_DIR)/spares_placed.txt
	@diff $(SPARES_EQUIV_DIR)/spares_listed.txt $(SPARES_EQUIV_DIR)/spares_placed.txt > $(SPARES_EQUIV_DIR)/spares.diff \
	    || { head -n 20 $(SPARES_EQUIV_DIR)/spares.diff; \
	         echo "spares-equiv: the netlist's spare cells (>) differ from the spare map's (<)"; exit 1; }
	@test -s $(SPARES_EQUIV_DIR)/spares_listed.txt || { echo "spares-equiv: the spare map lists no cell"; exit 1; }
	@echo "spares-equiv: $$(wc -l < $(SPARES_EQUIV_DIR)/spares_listed.txt) spare cells of the map in the netlist, each with its master"
	$(call spares_equiv_run,$(SPARES_NETLIST),$(SPARES_EQUIV_DIR))

# Bad input: a spare inverter, its input tied low, wired into the output buffer of cpl_valid
SPARES_EQUIV_CASE_DIR := $(SPARES_OWN_DIR)/equiv-case

spares-equiv-case: $(SPARES_NETLIST) $(ECO1_DIR)/syn/ihp/nce_top.v
	@mkdir -p $(SPARES_EQUIV_CASE_DIR)
	python3 tests/cases/spares_own_tap.py $(SPARES_NETLIST) cpl_valid $(SPARES_EQUIV_CASE_DIR)/final.v
	@if ($(call spares_equiv_run,$(SPARES_EQUIV_CASE_DIR)/final.v,$(SPARES_EQUIV_CASE_DIR)/eq)) \
	        > $(SPARES_EQUIV_CASE_DIR)/equiv.log 2>&1; then \
	    echo "spares-equiv-case: the netlist with a spare driving cpl_valid was proved equal"; exit 1; fi
	@grep -q '^equiv.sh: NOT equal' $(SPARES_EQUIV_CASE_DIR)/equiv.log \
	    || { tail -n 5 $(SPARES_EQUIV_CASE_DIR)/equiv.log; \
	         echo "spares-equiv-case: failed otherwise than by a difference, see $(SPARES_EQUIV_CASE_DIR)/equiv.log"; exit 1; }
	@grep -q 'cpl_valid' $(SPARES_EQUIV_CASE_DIR)/eq/report.json \
	    || { echo "spares-equiv-case: the difference found is not at cpl_valid, see $(SPARES_EQUIV_CASE_DIR)/eq/report.json"; exit 1; }
	@grep '^equiv.sh:' $(SPARES_EQUIV_CASE_DIR)/equiv.log
	@echo "spares-equiv-case: the netlist with a spare driving cpl_valid was found unequal, as it must be"

spares-own-checks: spares-scan-sim spares-xcheck spares-equiv spares-floorplan-check spares-coverage
spares-own-check-cases: spares-scan-case spares-xcheck-case spares-equiv-case

.PHONY: spares-scan-sim spares-scan-case spares-xcheck spares-xcheck-case spares-equiv spares-equiv-case \
    spares-own-checks spares-own-check-cases
