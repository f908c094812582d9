# Own checks of release 1.6: the port trace of the workload run, and the bench at 8 and 32 dies

ifndef SIM_RUN
include tools/tools.mk
endif

# Release 1.6's patched tree and IHP netlist. LP_TRACE_NETLIST becomes $(LP_DIR)/final.v once the
# layout has one.
LP_CHECK_TREE ?= $(LP_SRC)
LP_TRACE_NETLIST ?= $(LP_NETLIST)
LP_TRACE_DIR ?= build/lp-trace
LP_TRACE_SECONDS ?= 900
LP_TRACE_PERIOD := 8.695

LP_TRACE_MODELS = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
LP_TRACE_MONITOR := tests/lp/port_trace.sv
LP_TRACE_COMPARE := python3 tests/lp/trace_compare.py

# $(call lp_tree_rtl,TREE): the tree's own file lists, which a patch may change, read as the recipe runs
lp_tree_rtl = $(addprefix $(1)/,$(shell cat $(1)/rtl/files.f $(1)/rtl/ihp/files.f))

# Release 1.5's bench drives all three runs.
LP_TRACE_BENCH = $(addprefix $(LP_BASE_SRC)/,$(shell cat $(LP_BASE_SRC)/tb/files.f))

# $(call lp_trace_run,NAME,DESIGN): the workload run with the trace monitor as a second top. The
# run must end by itself in BENCH PASS at 16 dies and the period asked for.
define lp_trace_run
	@mkdir -p $(LP_TRACE_DIR)/$(1)
	@printf '%s\n' $(LP_TRACE_MODELS) $(2) $(LP_TRACE_BENCH) $(LP_TRACE_MONITOR) > $(LP_TRACE_DIR)/$(1)/files.f
	@folder=$(LP_TRACE_DIR)/$(1); log=$$folder/sim.log; rc=0; rm -f $$folder/trace.txt; start=$$(date +%s); \
	timeout $(LP_TRACE_SECONDS) $(SIM_BENCH) -f $$folder/files.f --top nce_tb --top nce_port_trace --seed 1 \
	    +test=workload +period_ns=$(LP_TRACE_PERIOD) +trace=$$folder/trace.txt > $$log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); echo $$seconds > $$folder/seconds.txt; \
	asked=$$(LC_ALL=C printf '%.3f' $(LP_TRACE_PERIOD)); \
	if [ $$rc -eq 124 ]; then echo "lp-trace: $(1) timed out after $(LP_TRACE_SECONDS) s, see $$log"; exit 1; fi; \
	grep -q "\] run workload, seed 1, 16 dies, core_clk period $$asked ns\$$" $$log \
	    || { echo "lp-trace: $(1) is not the workload run at 16 dies and $$asked ns, exit $$rc, see $$log"; exit 1; }; \
	test "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" -a $$rc -eq 0 \
	    || { echo "lp-trace: $(1) ends without BENCH PASS, exit $$rc, see $$log"; exit 1; }; \
	echo "lp-trace: $(1): BENCH PASS in $$seconds s, $$(grep -vc '^#' $$folder/trace.txt) lines"
endef

$(LP_TRACE_DIR)/release-1.5-rtl/trace.txt: $(LP_BASE_SRC)/.patched FORCE
	$(call lp_trace_run,release-1.5-rtl,$(call lp_tree_rtl,$(LP_BASE_SRC)))

$(LP_TRACE_DIR)/release-1.6-rtl/trace.txt: $(LP_CHECK_TREE)/.patched $(LP_BASE_SRC)/.patched FORCE
	@diff -rq $(LP_BASE_SRC)/tb $(LP_CHECK_TREE)/tb && diff -rq $(LP_BASE_SRC)/model $(LP_CHECK_TREE)/model \
	    || { echo "lp-trace: the bench or model of $(LP_CHECK_TREE) differs from release 1.5's"; exit 1; }
	$(call lp_trace_run,release-1.6-rtl,$(call lp_tree_rtl,$(LP_CHECK_TREE)))

# The netlist is not rebuilt here, because synthesis and the layout have targets of their own.
$(LP_TRACE_DIR)/release-1.6-netlist/trace.txt: $(LP_BASE_SRC)/.patched FORCE
	@test -s $(LP_TRACE_NETLIST) || { echo "lp-trace: no netlist $(LP_TRACE_NETLIST)"; exit 1; }
	$(call lp_trace_run,release-1.6-netlist,$(LP_TRACE_NETLIST))

LP_TRACES = $(addprefix $(LP_TRACE_DIR)/,$(addsuffix /trace.txt,release-1.5-rtl release-1.6-rtl release-1.6-netlist))

# Use make -j 3 to run the three at once.
lp-trace: $(LP_TRACES)
	@echo "lp-trace: release 1.6 from $(LP_CHECK_TREE) and $(LP_TRACE_NETLIST)"
	$(LP_TRACE_COMPARE) $(foreach trace,$(LP_TRACES),$(notdir $(patsubst %/,%,$(dir $(trace))))=$(trace))

# Bad input: release 1.5's trace with its first completion a core cycle later, which the
# comparison must name, and the same trace cut short, which must fail for want of its end line.
# Then the workload on release 1.5's RTL with every completion held a cycle in nce_cpl.v, which
# the bench passes and the comparison must not.
LP_TRACE_CASE_DIR := $(LP_TRACE_DIR)/case
LP_TRACE_REFERENCE := $(LP_TRACE_DIR)/release-1.5-rtl/trace.txt
LP_TRACE_HELD := $(LP_TRACE_CASE_DIR)/held
LP_TRACE_HELD_DIFFERENCE := trace: held differs from release-1.5-rtl first at core transaction [0-9]+ \(line [0-9]+\): \
    '.*', release-1.5-rtl has 'core [0-9]+ cpl [0-9a-f]{8}'
LP_TRACE_HELD_RTL = $(patsubst $(LP_BASE_SRC)/rtl/nce_cpl.v,$(LP_TRACE_HELD)/nce_cpl.v,$(call lp_tree_rtl,$(LP_BASE_SRC)))

lp-trace-case: $(LP_TRACE_REFERENCE)
	@mkdir -p $(LP_TRACE_CASE_DIR)
	@python3 tests/cases/lp_trace_delay.py $(LP_TRACE_REFERENCE) $(LP_TRACE_CASE_DIR)/delayed.txt cpl \
	    > $(LP_TRACE_CASE_DIR)/delayed.tsv || exit 1; \
	IFS=$$'\t' read -r clock place line new old < $(LP_TRACE_CASE_DIR)/delayed.tsv; \
	echo "lp-trace-case: $$old moved to $$new"; \
	rc=0; $(LP_TRACE_COMPARE) release-1.5-rtl=$(LP_TRACE_REFERENCE) delayed=$(LP_TRACE_CASE_DIR)/delayed.txt \
	    > $(LP_TRACE_CASE_DIR)/delayed.log 2>&1 || rc=$$?; \
	cat $(LP_TRACE_CASE_DIR)/delayed.log; \
	test $$rc -eq 1 || { echo "lp-trace-case: the delayed trace gave exit $$rc, not a difference"; exit 1; }; \
	expected="trace: delayed differs from release-1.5-rtl first at $$clock transaction $$place (line $$line)"; \
	grep -qxF "$$expected: '$$new', release-1.5-rtl has '$$old'" $(LP_TRACE_CASE_DIR)/delayed.log \
	    || { echo "lp-trace-case: the comparison failed otherwise than at the delayed completion"; exit 1; }
	@head -n 1000 $(LP_TRACE_REFERENCE) > $(LP_TRACE_CASE_DIR)/cut.txt
	@if $(LP_TRACE_COMPARE) release-1.5-rtl=$(LP_TRACE_REFERENCE) cut=$(LP_TRACE_CASE_DIR)/cut.txt \
	        > $(LP_TRACE_CASE_DIR)/cut.log 2>&1; then \
	    echo "lp-trace-case: the cut trace passed"; exit 1; fi
	@grep -qF "trace: cut: $(LP_TRACE_CASE_DIR)/cut.txt has no end line" $(LP_TRACE_CASE_DIR)/cut.log \
	    || { cat $(LP_TRACE_CASE_DIR)/cut.log; echo "lp-trace-case: the cut trace failed otherwise"; exit 1; }
	@cat $(LP_TRACE_CASE_DIR)/cut.log

	@mkdir -p $(LP_TRACE_HELD)
	python3 tests/cases/lp_completion_delay.py $(LP_BASE_SRC)/rtl/nce_cpl.v $(LP_TRACE_HELD)/nce_cpl.v
	$(call lp_trace_run,case/held,$(LP_TRACE_HELD_RTL))
	@grep -qx '$(LP_TRACE_HELD)/nce_cpl.v' $(LP_TRACE_HELD)/files.f \
	    || { echo "lp-trace-case: nce_cpl.v was not replaced"; exit 1; }
	@if $(LP_TRACE_COMPARE) release-1.5-rtl=$(LP_TRACE_REFERENCE) held=$(LP_TRACE_HELD)/trace.txt \
	        > $(LP_TRACE_HELD)/compare.log 2>&1; then \
	    echo "lp-trace-case: the completions held a cycle passed the comparison"; exit 1; fi
	@cat $(LP_TRACE_HELD)/compare.log
	@grep -Eqx "$(LP_TRACE_HELD_DIFFERENCE)" $(LP_TRACE_HELD)/compare.log \
	    || { echo "lp-trace-case: the held completions failed otherwise than at a completion"; exit 1; }
	@echo "lp-trace-case: the delayed completion, the cut trace and the held completions failed, as they must"

# The bench at 8 and 32 dies on release 1.6's RTL, through the rules of the RTL's own target
LP_SIZES_DIR ?= build/lp-sizes
LP_SIZES_SOURCES = $(LP_TRACE_MODELS) $(call lp_tree_rtl,$(LP_CHECK_TREE)) $(addprefix $(LP_CHECK_TREE)/,$(shell cat $(LP_CHECK_TREE)/tb/files.f))

lp-bench-sizes: $(LP_CHECK_TREE)/.patched
	@$(MAKE) --no-print-directory bench-sizes SIZES_DIR=$(LP_SIZES_DIR) SIZES_RUNS=$(LP_CHECK_TREE)/tb/runs.txt \
	    SIZES_SOURCES="$(LP_SIZES_SOURCES)"

lp-bench-sizes-case: $(LP_CHECK_TREE)/.patched
	@$(MAKE) --no-print-directory bench-sizes-case SIZES_DIR=$(LP_SIZES_DIR) SIZES_SOURCES="$(LP_SIZES_SOURCES)"

.PHONY: lp-trace lp-trace-case lp-bench-sizes lp-bench-sizes-case

# The same comparison on release 1.6's final netlist, in a folder of its own
lp-trace-final: $(LP_DIR)/final.odb
	@$(MAKE) --no-print-directory lp-trace LP_TRACE_NETLIST=$(LP_DIR)/final.v LP_TRACE_DIR=build/lp-trace-final

.PHONY: lp-trace-final
