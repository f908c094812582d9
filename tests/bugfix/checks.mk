# The bug tests on the fixed levels, and on the same trees without each RTL
# fix, where every run of that fix must fail

BUGFIX_DIR := build/bugfix
BUGFIX_LEVELS := d32 lp q1p

# Each fix: its RTL patch and the runs that test it
BUGFIX_FIXES := hold flush
BUGFIX_PATCH_hold := $(BUGFIX_RTL_PATCH)
BUGFIX_PATCH_flush := $(BUGFIX_FLUSH_RTL_PATCH)
BUGFIX_RUNS_hold := bugfix/runs.txt
BUGFIX_RUNS_flush := bugfix/flush_runs.txt

# Size of each level's own bench, and its fixed tree
BUGFIX_SIZE_d32 := 32
BUGFIX_SIZE_lp := 16
BUGFIX_SIZE_q1p := 16
BUGFIX_FIXED_d32 := $(D32_SRC)
BUGFIX_FIXED_lp := $(LP_SRC)
BUGFIX_FIXED_q1p := $(Q1P_SRC)
BUGFIX_START_d32 := $(ECO1_SRC)
BUGFIX_START_lp := .
BUGFIX_START_q1p := .
BUGFIX_ALL_PATCHES_d32 := $(D32_PATCHES)
BUGFIX_ALL_PATCHES_lp := $(LP_PATCHES)
BUGFIX_ALL_PATCHES_q1p := $(Q1P_PATCHES)

# $(call bugfix_before,LEVEL,FIX): the level's patches but the fix, on the same start
define bugfix_before
BUGFIX_PATCHES_$(1)_$(2) := $$(filter-out $$(BUGFIX_PATCH_$(2)),$$(BUGFIX_ALL_PATCHES_$(1)))
$$(eval $$(call content_sum,bugfix-$(1)-no-$(2),$(ECO1_TREE_FILES) $(SUMS)/eco1-src.sum $$(BUGFIX_PATCHES_$(1)_$(2))))
$(SUMS)/bugfix-$(1)-no-$(2).sum: $(SUMS)/eco1-src.sum

$(BUGFIX_DIR)/$(1)-no-$(2)/.patched: $(SUMS)/bugfix-$(1)-no-$(2).sum $(ECO1_SRC)/.patched
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r $(BUGFIX_START_$(1))/rtl $(BUGFIX_START_$(1))/tb $(BUGFIX_START_$(1))/model $$(@D)/
	@for patch in $$(BUGFIX_PATCHES_$(1)_$(2)); do \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $$(@D) < $$$$patch \
	        || { echo "bugfix: $$$$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $$@
endef

$(foreach level,$(BUGFIX_LEVELS),$(foreach fix,$(BUGFIX_FIXES),$(eval $(call bugfix_before,$(level),$(fix)))))

# Kit models of each level, and $(call bugfix_sources,LEVEL,TREE)
BUGFIX_MODELS_d32 = $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_CELL_VERILOG) $(IHP_SRAM_VERILOG)
BUGFIX_MODELS_lp = $(BUGFIX_MODELS_d32)
BUGFIX_MODELS_q1p = $(Q1P_CHECK_MODELS)
bugfix_sources = $(BUGFIX_MODELS_$(1)) $(addprefix $(2)/,$(shell cat $(2)/rtl/files.f $(2)/rtl/ihp/files.f $(2)/tb/files.f))

# $(call bugfix_bench,LEVEL,TREE,FOLDER,RUNS): the runs at the level's own size
bugfix_bench = $(MAKE) --no-print-directory bench-sizes BENCH_SIZES=$(BUGFIX_SIZE_$(1)) SIZES_DIR=$(3) \
    SIZES_RUNS=$(4) SIZES_SOURCES="$(call bugfix_sources,$(1),$(2))"

bugfix-bench: $(D32_SRC)/.patched $(LP_SRC)/.patched $(Q1P_SRC)/.patched
	@$(foreach level,$(BUGFIX_LEVELS),$(foreach fix,$(BUGFIX_FIXES),\
	    $(call bugfix_bench,$(level),$(BUGFIX_FIXED_$(level)),$(BUGFIX_DIR)/$(level)/$(fix),$(BUGFIX_RUNS_$(fix))) || exit 1;))
	@echo "bugfix-bench: every run passes on the fixed trees of $(BUGFIX_LEVELS)"

# Each run of a fix must end in BENCH FAIL on every tree without that fix, and
# for no other reason, such as a time-out.
define bugfix_case
	folder=$(BUGFIX_DIR)/$(1)-no-$(2)/bench; rm -rf $$folder; \
	if $(call bugfix_bench,$(1),$(BUGFIX_DIR)/$(1)-no-$(2),$$folder,$(BUGFIX_RUNS_$(2))) > $$folder.log 2>&1; then \
	    cat $$folder.log; echo "bugfix-bench-case: $(1) passed without the $(2) fix"; exit 1; fi; \
	cat $$folder.log; \
	for run in $$(sed 's/^+test=\([a-z0-9_]*\).*/\1/' $(BUGFIX_RUNS_$(2))); do \
	    verdict=$$folder/n$(BUGFIX_SIZE_$(1))/$$run.verdict; \
	    result=$$(cat $$verdict 2>/dev/null); \
	    test "$${result%%, exit *}" = "FAIL BENCH FAIL" \
	        || { echo "bugfix-bench-case: $(1) $$run did not end in BENCH FAIL without the $(2) fix"; exit 1; }; \
	    grep -m 2 'ERROR' $$folder/n$(BUGFIX_SIZE_$(1))/$$run.log; \
	done;
endef

bugfix-bench-case: $(foreach level,$(BUGFIX_LEVELS),$(foreach fix,$(BUGFIX_FIXES),$(BUGFIX_DIR)/$(level)-no-$(fix)/.patched))
	@$(foreach level,$(BUGFIX_LEVELS),$(foreach fix,$(BUGFIX_FIXES),$(call bugfix_case,$(level),$(fix))))
	@echo "bugfix-bench-case: every run fails on every tree without its fix, as it must"

.PHONY: bugfix-bench bugfix-bench-case
