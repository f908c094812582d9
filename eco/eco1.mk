# Release 1.1: the first ECO on release 1.0's routed database

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
# Applied in this order to a copy of rtl/, tb/ and model/
ECO1_PATCHES := eco/eco1-rtl.patch eco/eco1-bench.patch
ECO1_TREE_FILES := $(shell find rtl tb model -type f | LC_ALL=C sort)

# Patched tree
$(eval $(call content_sum,eco1-src,$(ECO1_TREE_FILES) $(ECO1_PATCHES)))

$(ECO1_SRC)/.patched: $(SUMS)/eco1-src.sum
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch \
	        || { echo "eco1: $$patch does not apply cleanly"; exit 1; }; \
	done
	@touch $@

eco1-src: $(ECO1_SRC)/.patched

# Synthesis of the patched RTL, run inside the tree so that its file lists
# name the patched sources
ECO1_RTL_IHP = $(addprefix $(ECO1_SRC)/,$(shell cat rtl/files.f rtl/ihp/files.f))
ECO1_RTL_SKY130 = $(addprefix $(ECO1_SRC)/,$(shell cat rtl/files.f rtl/sky130/files.f))

$(ECO1_DIR)/syn/ihp/nce_top.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_func.sdc
	@mkdir -p $(ECO1_DIR)/syn/ihp
	cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=ihp RTL=rtl OUT=$(CURDIR)/$(ECO1_DIR)/syn/ihp \
	    SDC=$(CURDIR)/constraints/nce_func.sdc > $(CURDIR)/$(ECO1_DIR)/syn/ihp/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO1_DIR)/syn/ihp/synth.log; exit 1; }

$(ECO1_DIR)/syn/sky130/nce_top.v: $(ECO1_SRC)/.patched $(SYNTH_SCRIPT) constraints/nce_sky130_func.sdc
	@mkdir -p $(ECO1_DIR)/syn/sky130
	cd $(ECO1_SRC) && $(SYNTH_RUN) $(CURDIR)/$(SYNTH_SCRIPT) KIT=sky130 RTL=rtl OUT=$(CURDIR)/$(ECO1_DIR)/syn/sky130 \
	    SDC=$(CURDIR)/constraints/nce_sky130_func.sdc > $(CURDIR)/$(ECO1_DIR)/syn/sky130/synth.log 2>&1 \
	    || { tail -n 30 $(CURDIR)/$(ECO1_DIR)/syn/sky130/synth.log; exit 1; }

eco1-synth: $(ECO1_DIR)/syn/ihp/nce_top.v
eco1-synth-sky130: $(ECO1_DIR)/syn/sky130/nce_top.v

.PHONY: eco1-src eco1-synth eco1-synth-sky130
