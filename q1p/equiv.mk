# Equivalence of release 1.7's netlists with its RTL

Q1P_EQUIV_DIR ?= build/q1p-checks/equiv
Q1P_EQUIV_NETLIST ?= $(Q1P_NETLIST)
Q1P_STAGES ?= $(dir $(Q1P_EQUIV_NETLIST))stages

# The netlists are read, never rebuilt here, because synthesis and the layout
# belong to their own targets.
q1p_need = @for input in $(1); do test -e $$input || { echo "$(2): $$input is missing"; exit 1; }; done

q1p-equiv: $(Q1P_SRC)/.patched
	$(call q1p_need,$(Q1P_EQUIV_NETLIST) $(Q1P_STAGES),q1p-equiv)
	$(EQUIV_LP) RTL=$(Q1P_SRC)/rtl NETLIST=$(Q1P_EQUIV_NETLIST) STAGES=$(Q1P_STAGES) MACROS="$(IHP_Q1P_SRAMS)" \
	    OUT=$(Q1P_EQUIV_DIR)/syn THREADS=$(THREADS)

# Failing case: the same netlist against the RTL whose prefetch reads beside
# a queue write. The proof must find a difference (exit 1) in the queue.
q1p-equiv-case: $(Q1P_PORT_CASE_TREE)/.patched
	$(call q1p_need,$(Q1P_EQUIV_NETLIST) $(Q1P_STAGES),q1p-equiv-case)
	@status=0; $(EQUIV_LP) RTL=$(Q1P_PORT_CASE_TREE)/rtl NETLIST=$(Q1P_EQUIV_NETLIST) STAGES=$(Q1P_STAGES) \
	    MACROS="$(IHP_Q1P_SRAMS)" OUT=$(Q1P_EQUIV_DIR)/case THREADS=$(THREADS) || status=$$?; \
	if [ $$status != 1 ]; then echo "q1p-equiv-case: exit $$status where a difference was expected"; exit 1; fi
	@grep -Eq '"why": ?"the designs differ at u_desc_queue\.' $(Q1P_EQUIV_DIR)/case/report.json \
	    || { echo "q1p-equiv-case: the difference is not in the queue, see $(Q1P_EQUIV_DIR)/case/report.json"; exit 1; }
	@echo "q1p-equiv-case: the prefetch beside a write is found at $$(sed -n 's/.*"why": \{0,1\}"the designs differ at \([^ ]*\) .*/\1/p' \
	    $(Q1P_EQUIV_DIR)/case/report.json), as it must be"

# The final netlist, scan chains stitched, run inside the patched tree as
# release 1.6's own check does. Q1P_EQUIV_FINAL can name the placed netlist
# before the layout is done.
Q1P_EQUIV_FINAL ?= $(Q1P_DIR)/final.v

q1p-equiv-final: $(Q1P_SRC)/.patched
	$(call q1p_need,$(Q1P_EQUIV_FINAL) $(Q1P_STAGES),q1p-equiv-final)
	cd $(Q1P_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(Q1P_EQUIV_FINAL)) \
	    STAGES=$(abspath $(Q1P_STAGES)) MACROS="$(IHP_Q1P_SRAMS)" SCAN=1 THREADS=$(THREADS) \
	    OUT=$(abspath $(Q1P_EQUIV_DIR)/final)

# Failing case: the final netlist against the RTL whose prefetch reads beside a write
q1p-equiv-final-case: $(Q1P_PORT_CASE_TREE)/.patched
	$(call q1p_need,$(Q1P_EQUIV_FINAL) $(Q1P_STAGES),q1p-equiv-final-case)
	@status=0; cd $(Q1P_PORT_CASE_TREE) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(Q1P_EQUIV_FINAL)) \
	    STAGES=$(abspath $(Q1P_STAGES)) MACROS="$(IHP_Q1P_SRAMS)" SCAN=1 THREADS=$(THREADS) \
	    OUT=$(abspath $(Q1P_EQUIV_DIR)/final-case) || status=$$?; \
	if [ $$status != 1 ]; then echo "q1p-equiv-final-case: exit $$status where a difference was expected"; exit 1; fi
	@grep -Eq '"why": ?"the designs differ at u_desc_queue\.' $(Q1P_EQUIV_DIR)/final-case/report.json \
	    || { echo "q1p-equiv-final-case: the difference is not in the queue, see $(Q1P_EQUIV_DIR)/final-case/report.json"; exit 1; }
	@echo "q1p-equiv-final-case: the prefetch beside a write is found at $$(sed -n 's/.*"why": \{0,1\}"the designs differ at \([^ ]*\) .*/\1/p' \
	    $(Q1P_EQUIV_DIR)/final-case/report.json), as it must be"

.PHONY: q1p-equiv q1p-equiv-case q1p-equiv-final q1p-equiv-final-case
