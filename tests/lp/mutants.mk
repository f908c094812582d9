# Surviving mutants of release 1.6's sign-off mutant check, each proved equal to the RTL

# Each mutant is a copy of release 1.6's tree with one change to nce_die_ctx.v,
# synthesized as the tree itself is and compared with the unchanged RTL from
# reset, in functional mode.
LP_MUTANT_DIR := build/lp-mutants
LP_MUTANT_EQUIV = tools/equiv_lp.sh START=reset
LP_MUTANT_BUDGET_S ?= 1800
LP_MUTANT_SURVIVORS := 23 97 112
# Never reset, like survivor 23, and caught by the bench in the first cycles after reset
LP_MUTANT_CASE := 22

LP_MUTANT_NETLISTS = $(foreach number,$(LP_MUTANT_SURVIVORS) $(LP_MUTANT_CASE),$(LP_MUTANT_DIR)/m$(number)/syn/nce_top.v)

$(LP_MUTANT_DIR)/inputs.sum: $(SUMS)/lp-src.sum FORCE
	@mkdir -p $(@D)
	@cat $(SUMS)/lp-src.sum tests/cases/lp_mutant.py $(SYNTH_SCRIPT) constraints/nce_func.sdc | sha256sum > $@.$$$$; \
	    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(LP_MUTANT_DIR)/m%/syn/nce_top.v: $(LP_MUTANT_DIR)/inputs.sum | $(LP_SRC)/.patched
	@rm -rf $(LP_MUTANT_DIR)/m$*
	@mkdir -p $(@D)
	python3 tests/cases/lp_mutant.py $* $(LP_SRC) $(LP_MUTANT_DIR)/m$*
	cd $(LP_MUTANT_DIR)/m$* && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(@D) \
	    THREADS=$(THREADS) SDC=$(CURDIR)/constraints/nce_func.sdc > $(CURDIR)/$(@D)/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(@D)/synth.log; exit 1; }

# $(call lp_mutant_proof,NUMBER) leaves the proof's exit status in status
define lp_mutant_proof
status=0; start=$$(date +%s); \
$(LP_MUTANT_EQUIV) RTL=$(LP_SRC)/rtl NETLIST=$(LP_MUTANT_DIR)/m$(1)/syn/nce_top.v OUT=$(LP_MUTANT_DIR)/m$(1)/eq \
    THREADS=$(THREADS) BUDGET_S=$(LP_MUTANT_BUDGET_S) || status=$$?; \
echo "mutant $(1): exit $$status after $$(( $$(date +%s) - start )) s"
endef

# Every survivor must be proved equal (exit 0). All proofs run, and the target
# fails at the end if any of them gave another answer.
lp-mutant-survivors: $(foreach number,$(LP_MUTANT_SURVIVORS),$(LP_MUTANT_DIR)/m$(number)/syn/nce_top.v) \
    $(LP_SRC)/.patched
	@failed=""; \
	for number in $(LP_MUTANT_SURVIVORS); do \
	    $(call lp_mutant_proof,$$number); \
	    [ $$status = 0 ] || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-mutant-survivors: not proved equal:$$failed"; exit 1; fi; \
	echo "lp-mutant-survivors: every survivor is proved equal to the RTL"

# Failing case: a mutant that the bench catches must be found to differ (exit 1).
lp-mutant-survivors-case: $(LP_MUTANT_DIR)/m$(LP_MUTANT_CASE)/syn/nce_top.v $(LP_SRC)/.patched
	@$(call lp_mutant_proof,$(LP_MUTANT_CASE)); \
	if [ $$status = 1 ]; then echo "lp-mutant-survivors-case: mutant $(LP_MUTANT_CASE) differs, as it must"; \
	else echo "lp-mutant-survivors-case: exit $$status where a difference was expected"; exit 1; fi

.PHONY: lp-mutant-survivors lp-mutant-survivors-case
