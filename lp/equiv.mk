# Equivalence of release 1.6's RTL with release 1.5's, through a netlist of release 1.6

EQUIV_LP = tools/equiv_lp.sh

LP_EQUIV_DIR := build/lp-rtl
LP_EQUIV_NETLIST := $(LP_EQUIV_DIR)/syn/ihp/nce_top.v
LP_EQUIV_STAGES := $(LP_EQUIV_DIR)/syn/ihp/stages

$(eval $(call content_sum,lp-equiv-synth,$(SUMS)/lp-src.sum $(SYNTH_SCRIPT) constraints/nce_func.sdc))
$(SUMS)/lp-equiv-synth.sum: $(SUMS)/lp-src.sum

$(LP_EQUIV_NETLIST): $(SUMS)/lp-equiv-synth.sum | $(LP_SRC)/.patched
	$(call lp_synth,ihp,constraints/nce_func.sdc,$(@D))

# The netlist against release 1.5's RTL, and against the RTL it came from. Both
# together show the two RTL trees equal at the ports.
lp-equiv-r15: $(LP_EQUIV_NETLIST) $(LP_BASE_SRC)/.patched
	$(EQUIV_LP) RTL=$(LP_BASE_SRC)/rtl NETLIST=$(LP_EQUIV_NETLIST) STAGES=$(LP_EQUIV_STAGES) \
	    OUT=$(LP_EQUIV_DIR)/eq/r15 THREADS=$(THREADS)

lp-equiv-r16: $(LP_EQUIV_NETLIST)
	$(EQUIV_LP) RTL=$(LP_SRC)/rtl NETLIST=$(LP_EQUIV_NETLIST) STAGES=$(LP_EQUIV_STAGES) \
	    OUT=$(LP_EQUIV_DIR)/eq/r16 THREADS=$(THREADS)

lp-equiv: lp-equiv-r15 lp-equiv-r16

# Failing case: the read time register opened by every register write. The
# proof against release 1.5's RTL must then find a difference (exit 1).
LP_EQUIV_CASE := $(LP_EQUIV_DIR)/case

lp-equiv-case: $(LP_SRC)/.patched $(LP_BASE_SRC)/.patched
	@rm -rf $(LP_EQUIV_CASE)
	@mkdir -p $(LP_EQUIV_CASE)/syn
	@cp -r $(LP_SRC)/rtl $(LP_EQUIV_CASE)/
	@sed -i 's/(t_read_write | resetting)/(write | resetting)/' $(LP_EQUIV_CASE)/rtl/nce_regs.v
	@grep -q '(write | resetting)' $(LP_EQUIV_CASE)/rtl/nce_regs.v \
	    || { echo "lp-equiv-case: the read time gate was not found"; exit 1; }
	cd $(LP_EQUIV_CASE) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(LP_EQUIV_CASE)/syn \
	    THREADS=$(THREADS) SDC=$(CURDIR)/constraints/nce_func.sdc > $(CURDIR)/$(LP_EQUIV_CASE)/syn/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(LP_EQUIV_CASE)/syn/synth.log; exit 1; }
	@status=0; $(EQUIV_LP) RTL=$(LP_BASE_SRC)/rtl NETLIST=$(LP_EQUIV_CASE)/syn/nce_top.v OUT=$(LP_EQUIV_CASE)/eq \
	    THREADS=$(THREADS) || status=$$?; \
	if [ $$status = 1 ]; then echo "lp-equiv-case: the wrong gate is found, as it should be"; \
	else echo "lp-equiv-case: exit $$status where a difference was expected"; exit 1; fi

.PHONY: lp-equiv lp-equiv-r15 lp-equiv-r16 lp-equiv-case
