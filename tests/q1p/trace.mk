# Own checks of release 1.7: the port trace against its netlist, and the workload per die against release 1.6

ifndef SIM_RUN
include tools/tools.mk
endif

# Inputs
# Q1P_TRACE_NETLIST becomes $(Q1P_DIR)/final.v once the layout has one. The
# netlist is not rebuilt here, because synthesis and the layout have targets of
# their own.
Q1P_TRACE_NETLIST ?= $(Q1P_NETLIST)
Q1P_TRACE_DIR ?= build/q1p-trace
Q1P_TRACE_SECONDS ?= 900
Q1P_TRACE_PERIOD := 8.695

Q1P_TRACE_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_Q1P_VERILOG)
Q1P_TRACE_MONITOR := tests/lp/port_trace.sv
Q1P_TRACE_COMPARE := python3 tests/lp/trace_compare.py
Q1P_DIE_COMPARE := python3 tests/q1p/die_compare.py

# Release 1.6's bench drives every run, on both trees.
Q1P_TRACE_BENCH = $(addprefix $(LP_SRC)/,$(shell cat $(LP_SRC)/tb/files.f))

# $(call q1p_trace_run,NAME,SOURCES,TEST): a bench run at 16 dies with the trace monitor as a
# second top. The run must end by itself in BENCH PASS at the period asked for.
define q1p_trace_run
	@mkdir -p $(Q1P_TRACE_DIR)/$(1)
	@printf '%s\n' $(2) $(Q1P_TRACE_BENCH) $(Q1P_TRACE_MONITOR) > $(Q1P_TRACE_DIR)/$(1)/files.f
	@folder=$(Q1P_TRACE_DIR)/$(1); log=$$folder/sim.log; rc=0; rm -f $$folder/trace.txt; start=$$(date +%s); \
	timeout $(Q1P_TRACE_SECONDS) $(SIM_BENCH) -f $$folder/files.f --top nce_tb --top nce_port_trace --seed 1 \
	    +test=$(3) +period_ns=$(Q1P_TRACE_PERIOD) +trace=$$folder/trace.txt > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); echo $$seconds > $$folder/seconds.txt; \
	asked=$$(LC_ALL=C printf '%.3f' $(Q1P_TRACE_PERIOD)); \
	if [ $$rc -eq 124 ]; then echo "q1p-trace: $(1) timed out after $(Q1P_TRACE_SECONDS) s, see $$log"; exit 1; fi; \
	grep -q "\] run $(3), seed 1, 16 dies, core_clk period $$asked ns\$$" $$log \
	    || { echo "q1p-trace: $(1) is not the $(3) run at 16 dies and $$asked ns, exit $$rc, see $$log"; exit 1; }; \
	test "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" -a $$rc -eq 0 \
	    || { echo "q1p-trace: $(1) ends without BENCH PASS, exit $$rc, see $$log"; exit 1; }; \
	echo "q1p-trace: $(1): BENCH PASS in $$seconds s, $$(grep -vc '^#' $$folder/trace.txt) lines"
endef

# The bench and model of release 1.7's tree must be release 1.6's, since the
# locked bench runs unchanged.
q1p_same_bench = diff -rq $(LP_SRC)/tb $(Q1P_SRC)/tb && diff -rq $(LP_SRC)/model $(Q1P_SRC)/model \
    || { echo "q1p-trace: the bench or model of $(Q1P_SRC) differs from release 1.6's"; exit 1; }

# Runs
# The die comparison also reads the multiplane run, which is the run that
# forms two-plane pairs from queued descriptors.
Q1P_DIE_TESTS := workload multiplane

$(Q1P_TRACE_DIR)/release-1.7-rtl/trace.txt: $(Q1P_SRC)/.patched $(LP_SRC)/.patched FORCE
	@$(q1p_same_bench)
	$(call q1p_trace_run,release-1.7-rtl,$(Q1P_TRACE_MODELS) $(call lp_tree_rtl,$(Q1P_SRC)),workload)

$(Q1P_TRACE_DIR)/release-1.7-netlist/trace.txt: $(LP_SRC)/.patched FORCE
	@test -s $(Q1P_TRACE_NETLIST) || { echo "q1p-trace: no netlist $(Q1P_TRACE_NETLIST)"; exit 1; }
	$(call q1p_trace_run,release-1.7-netlist,$(Q1P_TRACE_MODELS) $(Q1P_TRACE_NETLIST),workload)

$(Q1P_TRACE_DIR)/release-1.6-rtl/trace.txt: $(LP_SRC)/.patched FORCE
	$(call q1p_trace_run,release-1.6-rtl,$(LP_TRACE_MODELS) $(call lp_tree_rtl,$(LP_SRC)),workload)

$(Q1P_TRACE_DIR)/multiplane/release-1.7-rtl/trace.txt: $(Q1P_SRC)/.patched $(LP_SRC)/.patched FORCE
	@$(q1p_same_bench)
	$(call q1p_trace_run,multiplane/release-1.7-rtl,$(Q1P_TRACE_MODELS) $(call lp_tree_rtl,$(Q1P_SRC)),multiplane)

$(Q1P_TRACE_DIR)/multiplane/release-1.6-rtl/trace.txt: $(LP_SRC)/.patched FORCE
	$(call q1p_trace_run,multiplane/release-1.6-rtl,$(LP_TRACE_MODELS) $(call lp_tree_rtl,$(LP_SRC)),multiplane)

# Cycle-exact trace
# Use make -j 2 to run the two at once.
Q1P_TRACE_RTL := $(Q1P_TRACE_DIR)/release-1.7-rtl/trace.txt
Q1P_TRACE_GATES := $(Q1P_TRACE_DIR)/release-1.7-netlist/trace.txt

q1p-trace: $(Q1P_TRACE_RTL) $(Q1P_TRACE_GATES)
	@echo "q1p-trace: release 1.7 from $(Q1P_SRC) and $(Q1P_TRACE_NETLIST)"
	$(Q1P_TRACE_COMPARE) release-1.7-rtl=$(Q1P_TRACE_RTL) release-1.7-netlist=$(Q1P_TRACE_GATES)

# Bad input: the RTL trace with its first completion a core cycle later,
# which the comparison must name.
Q1P_TRACE_CASE_DIR := $(Q1P_TRACE_DIR)/case

q1p-trace-case: $(Q1P_TRACE_RTL)
	@mkdir -p $(Q1P_TRACE_CASE_DIR)
	@python3 tests/cases/lp_trace_delay.py $(Q1P_TRACE_RTL) $(Q1P_TRACE_CASE_DIR)/delayed.txt cpl \
	    > $(Q1P_TRACE_CASE_DIR)/delayed.tsv || exit 1; \
	IFS=$$'\t' read -r clock place line new old < $(Q1P_TRACE_CASE_DIR)/delayed.tsv; \
	echo "q1p-trace-case: $$old moved to $$new"; \
	rc=0; $(Q1P_TRACE_COMPARE) release-1.7-rtl=$(Q1P_TRACE_RTL) delayed=$(Q1P_TRACE_CASE_DIR)/delayed.txt \
	    > $(Q1P_TRACE_CASE_DIR)/delayed.log 2>&1 || rc=$$?; \
	cat $(Q1P_TRACE_CASE_DIR)/delayed.log; \
	test $$rc -eq 1 || { echo "q1p-trace-case: the delayed trace gave exit $$rc, not a difference"; exit 1; }; \
	expected="trace: delayed differs from release-1.7-rtl first at $$clock transaction $$place (line $$line)"; \
	grep -qxF "$$expected: '$$new', release-1.7-rtl has '$$old'" $(Q1P_TRACE_CASE_DIR)/delayed.log \
	    || { echo "q1p-trace-case: the comparison failed otherwise than at the delayed completion"; exit 1; }
	@echo "q1p-trace-case: the delayed completion failed, as it must"

# Per-die comparison with release 1.6
# Use make -j 3 to run the traces three at a time.
Q1P_DIE_TRACES = $(Q1P_TRACE_DIR)/$(1)release-1.6-rtl/trace.txt $(Q1P_TRACE_DIR)/$(1)release-1.7-rtl/trace.txt
q1p_die_folder = $(if $(filter workload,$(1)),,$(1)/)

q1p-die-compare: $(foreach test,$(Q1P_DIE_TESTS),$(call Q1P_DIE_TRACES,$(call q1p_die_folder,$(test))))
	@$(foreach test,$(Q1P_DIE_TESTS),echo "q1p-die-compare: $(test) run"; \
	    $(Q1P_DIE_COMPARE) $(foreach release,1.6 1.7,release-$(release)-rtl=$(Q1P_TRACE_DIR)/$(call q1p_die_folder,$(test))release-$(release)-rtl/trace.txt) \
	    || failed=1;) exit $${failed:-0}

# Bad input: release 1.7's traces edited by the case scripts. Each script
# prints what it changed, then the difference as a pattern, and the comparison
# must fail with exactly that difference.
Q1P_DIE_CASE_DIR := $(Q1P_TRACE_DIR)/die-case

# $(call q1p_die_case,NAME,SCRIPT,TRACE)
define q1p_die_case
	@mkdir -p $(Q1P_DIE_CASE_DIR)
	@python3 $(2) $(Q1P_TRACE_DIR)/$(3) $(Q1P_DIE_CASE_DIR)/$(1).txt > $(Q1P_DIE_CASE_DIR)/$(1).expected || exit 1; \
	echo "q1p-die-compare-case: $(1): $$(head -n 1 $(Q1P_DIE_CASE_DIR)/$(1).expected)"; \
	rc=0; $(Q1P_DIE_COMPARE) release-1.7-rtl=$(Q1P_TRACE_DIR)/$(3) $(1)=$(Q1P_DIE_CASE_DIR)/$(1).txt \
	    > $(Q1P_DIE_CASE_DIR)/$(1).log 2>&1 || rc=$$?; \
	cat $(Q1P_DIE_CASE_DIR)/$(1).log; \
	test $$rc -eq 1 || { echo "q1p-die-compare-case: $(1) gave exit $$rc, not a difference"; exit 1; }; \
	expected=$$(sed -n 2p $(Q1P_DIE_CASE_DIR)/$(1).expected); \
	grep -Eqx "die-compare: $(1) differs from release-1.7-rtl $$expected" $(Q1P_DIE_CASE_DIR)/$(1).log \
	    || { echo "q1p-die-compare-case: $(1) failed otherwise than at the edit"; exit 1; }
endef

q1p-die-compare-case: $(Q1P_TRACE_DIR)/multiplane/release-1.7-rtl/trace.txt $(Q1P_TRACE_DIR)/release-1.7-rtl/trace.txt
	$(call q1p_die_case,repaired,tests/cases/q1p_die_repair.py,multiplane/release-1.7-rtl/trace.txt)
	$(call q1p_die_case,dropped,tests/cases/q1p_die_drop_completion.py,release-1.7-rtl/trace.txt)
	@echo "q1p-die-compare-case: the changed pair and the dropped completion failed, as they must"

.PHONY: q1p-trace q1p-trace-case q1p-die-compare q1p-die-compare-case

# The final netlist, once the layout has one
q1p-trace-final: $(Q1P_DIR)/final.odb
	@$(MAKE) --no-print-directory q1p-trace Q1P_TRACE_NETLIST=$(Q1P_DIR)/final.v Q1P_TRACE_DIR=build/q1p-trace-final

.PHONY: q1p-trace-final
