# The bug tests on releases 1.3.1, 1.6.1 and 1.7.1, and on the same trees
# without the RTL fix, where every one must fail

BUGFIX_DIR := build/bugfix
BUGFIX_RUNS := bugfix/runs.txt
BUGFIX_LEVELS := d32 lp q1p

# Size of each level's own bench, and its fixed tree
BUGFIX_SIZE_d32 := 32
BUGFIX_SIZE_lp := 16
BUGFIX_SIZE_q1p := 16
BUGFIX_FIXED_d32 := $(D32_SRC)
BUGFIX_FIXED_lp := $(LP_SRC)
BUGFIX_FIXED_q1p := $(Q1P_SRC)

# Trees without the fix: each level's patches but the RTL fix, on the same start
BUGFIX_START_d32 := $(ECO1_SRC)
BUGFIX_START_lp := .
BUGFIX_START_q1p := .
BUGFIX_PATCHES_d32 := $(filter-out $(BUGFIX_RTL_PATCH),$(D32_PATCHES))
BUGFIX_PATCHES_lp := $(filter-out $(BUGFIX_RTL_PATCH),$(LP_PATCHES))
BUGFIX_PATCHES_q1p := $(filter-out $(BUGFIX_RTL_PATCH),$(Q1P_PATCHES))

# $(call bugfix_before,LEVEL)
define bugfix_before
$$(eval $$(call content_sum,bugfix-$(1)-before,$(ECO1_TREE_FILES) $(SUMS)/eco1-src.sum $(BUGFIX_PATCHES_$(1))))
$(SUMS)/bugfix-$(1)-before.sum: $(SUMS)/eco1-src.sum

$(BUGFIX_DIR)/$(1)-before/.patched: $(SUMS)/bugfix-$(1)-before.sum $(ECO1_SRC)/.patched
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(BUGFIX_START_$(1))/rtl $(BUGFIX_START_$(1))/tb $(BUGFIX_START_$(1))/model $$(@D)/
	@for patch in $(BUGFIX_PATCHES_$(1)); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$(@D) < $$$$patch \
	        || { echo "bugfix: $$$$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $$@
endef

$(foreach level,$(BUGFIX_LEVELS),$(eval $(call bugfix_before,$(level))))

# Kit models of each level, and $(call bugfix_sources,LEVEL,TREE)
BUGFIX_MODELS_d32 = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
BUGFIX_MODELS_lp = $(BUGFIX_MODELS_d32)
BUGFIX_MODELS_q1p = $(Q1P_CHECK_MODELS)
bugfix_sources = $(BUGFIX_MODELS_$(1)) $(addprefix $(2)/,$(shell cat $(2)/rtl/files.f $(2)/rtl/ihp/files.f $(2)/tb/files.f))

# $(call bugfix_bench,LEVEL,TREE,FOLDER): the runs at the level's own size
bugfix_bench = $(MAKE) --no-print-directory bench-sizes BENCH_SIZES=$(BUGFIX_SIZE_$(1)) SIZES_DIR=$(3) \
    SIZES_RUNS=$(BUGFIX_RUNS) SIZES_SOURCES="$(call bugfix_sources,$(1),$(2))"

bugfix-bench: $(D32_SRC)/.patched $(LP_SRC)/.patched $(Q1P_SRC)/.patched
	@$(foreach level,$(BUGFIX_LEVELS),$(call bugfix_bench,$(level),$(BUGFIX_FIXED_$(level)),$(BUGFIX_DIR)/$(level)) || exit 1;)
	@echo "bugfix-bench: every run passes on the fixed trees of $(BUGFIX_LEVELS)"

# Each run must end in BENCH FAIL on every tree without the fix, and for no
# other reason, such as a time-out.
bugfix-bench-case: $(foreach level,$(BUGFIX_LEVELS),$(BUGFIX_DIR)/$(level)-before/.patched)
	@$(foreach level,$(BUGFIX_LEVELS),\
	    folder=$(BUGFIX_DIR)/$(level)-before/bench; rm -rf $$folder; \
	    if $(call bugfix_bench,$(level),$(BUGFIX_DIR)/$(level)-before,$$folder) > $$folder.log 2>&1; then \
	        cat $$folder.log; echo "bugfix-bench-case: $(level) passed without the fix"; exit 1; fi; \
	    cat $$folder.log; \
	    for run in $$(sed 's/^+test=\([a-z0-9_]*\).*/\1/' $(BUGFIX_RUNS)); do \
	        verdict=$$folder/n$(BUGFIX_SIZE_$(level))/$$run.verdict; \
	        result=$$(cat $$verdict 2>/dev/null); \
	        test "$${result%%, exit *}" = "FAIL BENCH FAIL" \
	            || { echo "bugfix-bench-case: $(level) $$run did not end in BENCH FAIL"; exit 1; }; \
	        grep -m 2 'ERROR' $$folder/n$(BUGFIX_SIZE_$(level))/$$run.log; \
	    done;)
	@echo "bugfix-bench-case: every run fails on every tree without the fix, as it must"

.PHONY: bugfix-bench bugfix-bench-case
