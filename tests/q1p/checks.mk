# Own checks of release 1.7: the queue port check and the bench at 8, 16 and 32 dies

ifndef SIM_RUN
include tools/tools.mk
endif

Q1P_CHECKS_DIR ?= build/q1p-checks
Q1P_CHECK_PERIOD := 8.695
Q1P_CHECK_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_Q1P_VERILOG)

# $(call q1p_tree_sources,TREE): kit models, then the tree's own RTL and bench lists, read as the recipe runs
q1p_tree_sources = $(Q1P_CHECK_MODELS) $(call lp_tree_rtl,$(1)) $(addprefix $(1)/,$(shell cat $(1)/tb/files.f))

# Queue port check
# The multiplane run has a prefetch of an entry older than the last three
# writes while a write goes on, which the workload run at 16 dies does not.
Q1P_PORT_DIR := $(Q1P_CHECKS_DIR)/port
Q1P_PORT_TEST := multiplane
Q1P_PORT_SECONDS ?= 600
Q1P_PORT_MESSAGE := nce_sram_1p_256x64: read and write in one cycle
Q1P_PORT_CASE := tests/cases/q1p_prefetch_wins.patch

# $(call q1p_port_run,NAME,TREE): the run at 16 dies, its exit code and the wrapper's messages
# counted. It stops only when the run did not start or timed out.
define q1p_port_run
	@mkdir -p $(Q1P_PORT_DIR)/$(1)
	@printf '%s\n' $(call q1p_tree_sources,$(2)) > $(Q1P_PORT_DIR)/$(1)/files.f
	@folder=$(Q1P_PORT_DIR)/$(1); log=$$folder/sim.log; rc=0; start=$$(date +%s); \
	timeout $(Q1P_PORT_SECONDS) $(SIM_BENCH) -f $$folder/files.f --top nce_tb --seed 1 \
	    +test=$(Q1P_PORT_TEST) +period_ns=$(Q1P_CHECK_PERIOD) > $$log 2>&1 || rc=$$?; \
	echo $$rc > $$folder/exit.txt; \
	echo $$(( $$(date +%s) - start )) > $$folder/seconds.txt; \
	if [ $$rc -eq 124 ]; then echo "q1p-port: $(1) timed out after $(Q1P_PORT_SECONDS) s, see $$log"; exit 1; fi; \
	grep -q "\] run $(Q1P_PORT_TEST), seed 1, 16 dies, core_clk period " $$log \
	    || { echo "q1p-port: $(1) did not start the $(Q1P_PORT_TEST) run at 16 dies, exit $$rc, see $$log"; exit 1; }; \
	grep -cF '$(Q1P_PORT_MESSAGE)' $$log > $$folder/conflicts.txt || true
endef

q1p-port-check: $(Q1P_SRC)/.patched
	$(call q1p_port_run,good,$(Q1P_SRC))
	@folder=$(Q1P_PORT_DIR)/good; rc=$$(cat $$folder/exit.txt); conflicts=$$(cat $$folder/conflicts.txt); \
	last=$$(grep '^BENCH ' $$folder/sim.log | tail -n 1); \
	test "$$conflicts" = 0 || { grep -F -m 3 '$(Q1P_PORT_MESSAGE)' $$folder/sim.log; \
	    echo "q1p-port-check: $$conflicts cycles with a read and a write, see $$folder/sim.log"; exit 1; }; \
	test "$$last" = "BENCH PASS" -a $$rc -eq 0 \
	    || { echo "q1p-port-check: ends with '$$last', exit $$rc, see $$folder/sim.log"; exit 1; }; \
	echo "q1p-port-check: $(Q1P_PORT_TEST) at 16 dies, BENCH PASS in $$(cat $$folder/seconds.txt) s, no cycle with a read and a write"

# Bad input: the prefetch read issued beside a queue write. The wrapper must
# name the conflict and the run must not pass.
Q1P_PORT_CASE_TREE := $(Q1P_PORT_DIR)/prefetch-wins/src

# The tree is a target of its own because the run's recipe reads its file lists.
$(Q1P_PORT_CASE_TREE)/.patched: $(Q1P_SRC)/.patched $(Q1P_PORT_CASE)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(Q1P_SRC)/rtl $(Q1P_SRC)/tb $(Q1P_SRC)/model $(@D)/
	@patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(Q1P_PORT_CASE) \
	    || { echo "q1p-port-check-case: $(Q1P_PORT_CASE) does not apply"; exit 1; }
	@touch $@

q1p-port-check-case: $(Q1P_PORT_CASE_TREE)/.patched
	$(call q1p_port_run,prefetch-wins,$(Q1P_PORT_CASE_TREE))
	@folder=$(Q1P_PORT_DIR)/prefetch-wins; rc=$$(cat $$folder/exit.txt); conflicts=$$(cat $$folder/conflicts.txt); \
	last=$$(grep '^BENCH ' $$folder/sim.log | tail -n 1); \
	test "$$conflicts" -gt 0 || { echo "q1p-port-check-case: no cycle with a read and a write, ends with '$$last', exit $$rc"; exit 1; }; \
	if [ "$$last" = "BENCH PASS" -a $$rc -eq 0 ]; then \
	    echo "q1p-port-check-case: the run passed with $$conflicts cycles with a read and a write"; exit 1; fi; \
	grep -F -m 1 '$(Q1P_PORT_MESSAGE)' $$folder/sim.log; \
	echo "q1p-port-check-case: $$conflicts cycles with a read and a write, ends with '$$last', exit $$rc, as it must"

.PHONY: q1p-port-check q1p-port-check-case

# The bench at 8, 16 and 32 dies on release 1.7's RTL, through the rules of the RTL's own target
Q1P_SIZES_DIR ?= $(Q1P_CHECKS_DIR)/bench-sizes

q1p-bench-sizes: $(Q1P_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes BENCH_SIZES="8 16 32" SIZES_DIR=$(Q1P_SIZES_DIR) \
	    SIZES_RUNS=$(Q1P_SRC)/tb/runs.txt SIZES_SOURCES="$(call q1p_tree_sources,$(Q1P_SRC))"

q1p-bench-sizes-case: $(Q1P_SRC)/.patched
	@$(MAKE) --no-print-directory bench-sizes-case SIZES_DIR=$(Q1P_SIZES_DIR) \
	    SIZES_SOURCES="$(call q1p_tree_sources,$(Q1P_SRC))"

.PHONY: q1p-bench-sizes q1p-bench-sizes-case
