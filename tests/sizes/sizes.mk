# The bench on the RTL at 8 and 32 dies

ifndef SIM_RUN
include tools/tools.mk
endif

BENCH_SIZES ?= 8 32
SIZES_RUNS ?= tb/runs.txt
SIZES_DIR ?= build/bench-sizes
SIZES_SECONDS ?= 300
SIZES_PERIOD ?= 8.695

# Runs left out at a size, by name, each with its reason here and in the testbench document.
# Every run of the list holds at both sizes at present.
SIZES_SKIP_8 =
SIZES_SKIP_32 =

SIZES_SOURCES = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG) \
                $(shell cat rtl/files.f rtl/ihp/files.f tb/files.f)

# A line of the run list becomes one word (+test=lun,+seed=1) and a name (lun-seed1).
sizes_comma := ,
SIZES_LINES = $(shell sed -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$$//' -e '/^$$/d' -e 's/[[:space:]]\+/,/g' $(SIZES_RUNS))
sizes_name = $(subst $(sizes_comma)+,-,$(subst =,,$(patsubst +test=%,%,$(1))))
sizes_args = $(subst $(sizes_comma), ,$(1))

$(SIZES_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SIZES_SOURCES) > $@

# $(call sizes_run,SIZE,LINE) writes the run's verdict, PASS or FAIL with the reason. A run passes
# only when the simulator ends by itself with exit 0, the bench names the size it was built at and
# the core_clk period asked for, and the last BENCH line is BENCH PASS. The line's own plusargs
# come first and the simulator takes the first match, so a line that sets +period_ns itself
# fails on the period.
define sizes_run
$(SIZES_DIR)/n$(1)/$(call sizes_name,$(2)).verdict: $(SIZES_DIR)/files.f FORCE
	@mkdir -p $$(@D)
	@log=$$(@:.verdict=.log); rc=0; \
	if ! echo '$(2)' | grep -Eq '^\+test=[a-z0-9_]+(,\+[a-z_]+=[A-Za-z0-9_.]+)*$$$$'; then \
	    echo "FAIL unparsed line of $(SIZES_RUNS): $(call sizes_args,$(2))" > $$@; exit 0; fi; \
	timeout $(SIZES_SECONDS) $(SIM_BENCH) $(SIM_DEFINE)NCE_NUM_DIES=$(1) -f $(SIZES_DIR)/files.f --top nce_tb --seed 1 \
	    $(call sizes_args,$(2)) +period_ns=$(SIZES_PERIOD) > $$$$log 2>&1 || rc=$$$$?; \
	last=$$$$(grep '^BENCH ' $$$$log | tail -n 1); \
	period=$$$$(sed -n 's/^\[[0-9.]* ns\] run .* dies, core_clk period \([0-9.]*\) ns$$$$/\1/p' $$$$log | head -n 1); \
	asked=$$$$(LC_ALL=C printf '%.3f' $(SIZES_PERIOD)); \
	if [ $$$$rc -eq 124 ]; then verdict="FAIL time-out after $(SIZES_SECONDS) s"; \
	elif ! grep -q '\] run [a-z0-9_]*, seed [0-9]*, $(1) dies,' $$$$log; then verdict="FAIL no bench line at $(1) dies, exit $$$$rc"; \
	elif [ -z "$$$$period" ]; then verdict="FAIL no core_clk period in the bench line, exit $$$$rc"; \
	elif [ "$$$$period" != "$$$$asked" ]; then verdict="FAIL core_clk period $$$$period ns, not $$$$asked ns, exit $$$$rc"; \
	elif grep -q '^BENCH FAIL' $$$$log; then verdict="FAIL BENCH FAIL, exit $$$$rc"; \
	elif [ "$$$$last" != "BENCH PASS" ]; then verdict="FAIL no BENCH PASS, exit $$$$rc"; \
	elif [ $$$$rc -ne 0 ]; then verdict="FAIL exit $$$$rc after BENCH PASS"; \
	else verdict=PASS; fi; \
	echo "$$$$verdict" > $$@
endef

sizes_verdicts = $(foreach size,$(BENCH_SIZES),$(foreach line,$(SIZES_LINES),\
    $(if $(filter $(call sizes_name,$(line)),$(SIZES_SKIP_$(size))),,$(SIZES_DIR)/n$(size)/$(call sizes_name,$(line)).verdict)))

$(foreach size,$(BENCH_SIZES),$(foreach line,$(SIZES_LINES),$(eval $(call sizes_run,$(size),$(line)))))

# Each run's log lies beside its verdict. Use make -j 3 to run three at a time.
bench-sizes: $(sizes_verdicts)
	@test -n "$(SIZES_LINES)" || { echo "bench-sizes: no runs in $(SIZES_RUNS)"; exit 1; }
	@echo "bench-sizes: core_clk period $$(LC_ALL=C printf '%.3f' $(SIZES_PERIOD)) ns"
	@passed=0; failed=0; \
	for verdict in $^; do \
	    size=$$(basename $$(dirname $$verdict)); result=$$(cat $$verdict); \
	    printf 'bench-sizes: %2s dies, %-16s %s\n' "$${size#n}" "$$(basename $$verdict .verdict)" "$$result"; \
	    if [ "$$result" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	$(foreach size,$(BENCH_SIZES),$(foreach name,$(SIZES_SKIP_$(size)),\
	    printf 'bench-sizes: %2s dies, %-16s left out\n' $(size) $(name);)) \
	echo "bench-sizes: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Bad input: a run list with a run that the bench does not have and a line without its plus
# sign, beside a good run. Both bad entries must fail, and the good run must still pass.
SIZES_CASE_DIR := $(SIZES_DIR)/case

bench-sizes-case:
	@mkdir -p $(SIZES_CASE_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-sizes BENCH_SIZES=8 \
	        SIZES_RUNS=tests/cases/bench_sizes_runs.txt SIZES_DIR=$(SIZES_CASE_DIR) > $(SIZES_CASE_DIR)/make.log 2>&1; then \
	    echo "bench-sizes-case: the bad run list passed"; exit 1; fi
	@grep -Eq '^bench-sizes:  8 dies, no_such_run +FAIL BENCH FAIL' $(SIZES_CASE_DIR)/make.log \
	    && grep -Eq '^bench-sizes:  8 dies, [^ ]*seed3 +FAIL unparsed line' $(SIZES_CASE_DIR)/make.log \
	    && grep -Eq '^bench-sizes:  8 dies, workload +PASS$$' $(SIZES_CASE_DIR)/make.log \
	    || { echo "bench-sizes-case: failed otherwise than expected, see $(SIZES_CASE_DIR)/make.log"; exit 1; }
	@grep '^bench-sizes:' $(SIZES_CASE_DIR)/make.log
	@echo "bench-sizes-case: the bad run list failed, as it must"

FORCE:

.PHONY: bench-sizes bench-sizes-case
