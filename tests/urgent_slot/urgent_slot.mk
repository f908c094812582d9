# Urgent read held in die 7's slot at the 130 MHz grade's core clock, release 1.1's RTL

ifndef SIM_RUN
include tools/tools.mk
endif

# The patched tree comes from the release 1.1 rules.
ifndef ECO1_SRC
$(error tests/urgent_slot/urgent_slot.mk needs eco/eco1.mk included before it)
endif

URGENT_SLOT_DIR ?= build/130mhz/urgent-slot
URGENT_SLOT_SECONDS ?= 120
URGENT_SLOT_TB = tests/urgent_slot/urgent_slot_tb.sv
URGENT_SLOT_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
URGENT_SLOT_CASE = $(URGENT_SLOT_DIR)/slot-write-stuck
URGENT_SLOT_CONTEXT = $(ECO1_SRC)/rtl/nce_die_ctx.v
URGENT_SLOT_MESSAGE = urgent-slot: read of die 7 on chip enable 3 at row

# The file lists are read from the patched tree once it has been made.
$(URGENT_SLOT_DIR)/files.f: $(ECO1_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(URGENT_SLOT_MODELS); \
	   sed -e '/^[[:space:]]*$$/d' -e 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f; \
	   echo $(URGENT_SLOT_TB); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call urgent_slot_sim,FILES,LOG) leaves the exit status in rc
define urgent_slot_sim
rc=0; timeout $(URGENT_SLOT_SECONDS) $(SIM_BENCH) -f $(1) --top urgent_slot_tb --seed 1 > $(2) 2>&1 || rc=$$?
endef

# The failing case is a copy of the die context with the slot's storage write enabled on every
# edge of the entry clock, which must fail on die 7's read row and not on a crash or the time-out.
130mhz-urgent-slot: $(URGENT_SLOT_DIR)/files.f
	@$(call urgent_slot_sim,$(URGENT_SLOT_DIR)/files.f,$(URGENT_SLOT_DIR)/rtl.log); \
	if [ $$rc -ne 0 ]; then tail -n 20 $(URGENT_SLOT_DIR)/rtl.log; \
	    echo "130mhz-urgent-slot: the run on release 1.1's RTL failed with exit $$rc, see $(URGENT_SLOT_DIR)/rtl.log"; exit 1; fi
	@grep '^urgent-slot:' $(URGENT_SLOT_DIR)/rtl.log
	@grep -q '^urgent-slot: passed' $(URGENT_SLOT_DIR)/rtl.log \
	    || { echo "130mhz-urgent-slot: no pass line in $(URGENT_SLOT_DIR)/rtl.log"; exit 1; }
	@mkdir -p $(URGENT_SLOT_CASE)
	python3 tests/cases/slot_write_stuck.py $(URGENT_SLOT_CONTEXT) $(URGENT_SLOT_CASE)/nce_die_ctx.v
	@sed 's|^$(URGENT_SLOT_CONTEXT)$$|$(URGENT_SLOT_CASE)/nce_die_ctx.v|' $(URGENT_SLOT_DIR)/files.f > $(URGENT_SLOT_CASE)/files.f
	@grep -qx '$(URGENT_SLOT_CASE)/nce_die_ctx.v' $(URGENT_SLOT_CASE)/files.f \
	    || { echo "130mhz-urgent-slot: $(URGENT_SLOT_CONTEXT) is not in $(URGENT_SLOT_DIR)/files.f"; exit 1; }
	@$(call urgent_slot_sim,$(URGENT_SLOT_CASE)/files.f,$(URGENT_SLOT_CASE)/sim.log); \
	if [ $$rc -eq 0 ]; then grep '^urgent-slot:' $(URGENT_SLOT_CASE)/sim.log; \
	    echo "130mhz-urgent-slot: the copy with the slot write stuck at 1 passed"; exit 1; fi; \
	grep -q '$(URGENT_SLOT_MESSAGE)' $(URGENT_SLOT_CASE)/sim.log \
	    || { tail -n 20 $(URGENT_SLOT_CASE)/sim.log; \
	         echo "130mhz-urgent-slot: the copy failed with exit $$rc but not on die 7's read row, see $(URGENT_SLOT_CASE)/sim.log"; exit 1; }
	@grep -m 1 -o '$(URGENT_SLOT_MESSAGE).*' $(URGENT_SLOT_CASE)/sim.log
	@sed -n 's/.*\(urgent-slot: [0-9]* completions of .*\)$$/\1/p' $(URGENT_SLOT_CASE)/sim.log
	@echo "130mhz-urgent-slot: the copy with the slot write stuck at 1 failed on die 7's read row, as it must"

FORCE:

.PHONY: 130mhz-urgent-slot
