# First status poll of a read at the 130 MHz grade's core clock, release 1.1's RTL

ifndef SIM_RUN
include tools/tools.mk
endif

# The patched tree comes from the release 1.1 rules.
ifndef ECO1_SRC
$(error tests/timers/timers.mk needs eco/eco1.mk included before it)
endif

TIMERS_DIR ?= build/130mhz/timers
TIMERS_SECONDS ?= 120
TIMERS_CORE_PERIOD = 7.692
TIMERS_TR_US = 50
TIMERS_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
TIMERS_CHECK = python3 tests/timers/poll_time.py --period $(TIMERS_CORE_PERIOD)

# The file lists are read from the patched tree once it has been made.
$(TIMERS_DIR)/files.f: $(ECO1_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' $(TIMERS_MODELS); \
	   sed -e '/^[[:space:]]*$$/d' -e 's|^|$(ECO1_SRC)/|' $(ECO1_SRC)/rtl/files.f $(ECO1_SRC)/rtl/ihp/files.f; \
	   echo tests/timers/timer_poll_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call timers_sim,TIMING) runs the testbench with +timing=grade or +timing=reset
define timers_sim
	@rc=0; timeout $(TIMERS_SECONDS) $(SIM_BENCH) -f $(TIMERS_DIR)/files.f --top timer_poll_tb --seed 1 +timing=$(1) \
	    > $(TIMERS_DIR)/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -ne 0 ]; then tail -n 20 $(TIMERS_DIR)/$(1).log; \
	    echo "130mhz-timer-poll: the $(1) run failed with exit $$rc, see $(TIMERS_DIR)/$(1).log"; exit 1; fi
	@grep '^timer-poll:' $(TIMERS_DIR)/$(1).log
endef

# The failing case is the reset values' log under the grade's rule, which must fail on the time
# and not on a line it cannot read.
130mhz-timer-poll: $(TIMERS_DIR)/files.f
	$(call timers_sim,grade)
	$(call timers_sim,reset)
	@$(TIMERS_CHECK) --at-least $(TIMERS_TR_US) $(TIMERS_DIR)/grade.log
	@$(TIMERS_CHECK) --below $(TIMERS_TR_US) $(TIMERS_DIR)/reset.log
	@if $(TIMERS_CHECK) --at-least $(TIMERS_TR_US) $(TIMERS_DIR)/reset.log > $(TIMERS_DIR)/case.log 2>&1; then \
	    cat $(TIMERS_DIR)/case.log; echo "130mhz-timer-poll: the reset values' poll passed the rule of at least $(TIMERS_TR_US) us"; exit 1; fi
	@grep -q 'at least $(TIMERS_TR_US) us: FAILED$$' $(TIMERS_DIR)/case.log \
	    || { cat $(TIMERS_DIR)/case.log; echo "130mhz-timer-poll: the check failed otherwise than on the time"; exit 1; }
	@cat $(TIMERS_DIR)/case.log
	@echo "130mhz-timer-poll: the rule of at least $(TIMERS_TR_US) us failed on the reset values' log, as it must"

FORCE:

.PHONY: 130mhz-timer-poll
