# Release 1.5: two sticky error bits in STATUS, a metal-only fix on release 1.4's routed database

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
# Applied in this order to a copy of rtl/, tb/ and model/
ECO2_PATCHES := eco/eco1-rtl.patch eco/eco1-bench.patch eco/eco2-rtl.patch eco/eco2-bench.patch

# Patched tree
$(eval $(call content_sum,eco2-src,$(ECO1_TREE_FILES) $(ECO2_PATCHES)))

$(ECO2_SRC)/.patched: $(SUMS)/eco2-src.sum
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	@cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch \
	        || { echo "eco2: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

eco2-src: $(ECO2_SRC)/.patched

# Synthesis of the patched RTL, run inside the tree so that its file lists
# name the patched sources
$(ECO2_DIR)/syn/ihp/nce_top.v: $(ECO2_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_func.sdc
	@mkdir -p $(ECO2_DIR)/syn/ihp
	cd $(ECO2_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(ECO2_DIR)/syn/ihp \
	    SDC=$(CURDIR)/constraints/nce_func.sdc > $(CURDIR)/$(ECO2_DIR)/syn/ihp/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO2_DIR)/syn/ihp/synth.log; exit 1; }

$(ECO2_DIR)/syn/sky130/nce_top.v: $(ECO2_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc
	@mkdir -p $(ECO2_DIR)/syn/sky130
	cd $(ECO2_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=sky130 RTL=rtl OUT=$(CURDIR)/$(ECO2_DIR)/syn/sky130 \
	    SDC=$(CURDIR)/constraints/nce_sky130_func.sdc > $(CURDIR)/$(ECO2_DIR)/syn/sky130/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO2_DIR)/syn/sky130/synth.log; exit 1; }

eco2-synth: $(ECO2_DIR)/syn/ihp/nce_top.v
eco2-synth-sky130: $(ECO2_DIR)/syn/sky130/nce_top.v

.PHONY: eco2-src eco2-synth eco2-synth-sky130

# Sign-off checks that need only the sources, and the early runs on the
# synthesized netlists, each in a folder of its own so that none empties the
# whole run's build/signoff/nce_eco2
ECO2_SIGNOFF_CORES ?= 12

eco2-signoff-function: $(ECO2_SRC)/.patched
	signoff run signoff/nce_eco2.toml --only lock,design,bench,coverage,mutants -j $(ECO2_SIGNOFF_CORES) \
	    --out $(ECO2_DIR)/signoff-function

eco2-signoff-bench: $(ECO2_SRC)/.patched
	signoff run signoff/nce_eco2.toml --only lock,design,bench -j $(ECO2_SIGNOFF_CORES) \
	    --out $(ECO2_DIR)/signoff-bench

eco2-signoff-early: $(ECO2_DIR)/syn/ihp/nce_top.v
	signoff run signoff/nce_eco2.toml --early $(ECO2_DIR)/syn/ihp/nce_top.v -j $(ECO2_SIGNOFF_CORES) \
	    --out $(ECO2_DIR)/signoff-early

eco2-signoff-sky130-function: $(ECO2_SRC)/.patched
	signoff run signoff/nce_sky130_eco2.toml --only lock,design,bench -j $(ECO2_SIGNOFF_CORES) \
	    --out $(ECO2_DIR)/signoff-sky130-function

eco2-signoff-sky130-early: $(ECO2_DIR)/syn/sky130/nce_top.v
	signoff run signoff/nce_sky130_eco2.toml --early $(ECO2_DIR)/syn/sky130/nce_top.v -j $(ECO2_SIGNOFF_CORES) \
	    --out $(ECO2_DIR)/signoff-sky130-early

.PHONY: eco2-signoff-function eco2-signoff-bench eco2-signoff-early eco2-signoff-sky130-function eco2-signoff-sky130-early
