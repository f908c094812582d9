# The final DEF read back as sign-off's extraction reads it
# OpenROAD's extraction of a DEF that it reads can leave a pin of a net apart,
# though the net is routed whole and its database extracts whole, when the
# net's paths come in an order that it does not join. The delivered levels
# read their final DEF back after the hold stage, write any such net's paths
# again in connected order, with the same shapes, and then need every net
# whole.
DEF_REPAIR_INPUTS := flow/def_repair.mk flow/def_readback.tcl flow/def_order.py scripts/spef_connected.py

# $(call def_repair,DIR,ENV)
define def_repair
	@rm -rf $(1)/def-repair
	@mkdir -p $(1)/def-repair
	@readback() { \
	    $(2) READBACK_DEF=$$1 READBACK_SPEF=$(1)/def-repair/$$2.spef READBACK_PINS=$(1)/def-repair/$$2.pins \
	        openroad -exit -no_splash -threads $(THREADS) flow/def_readback.tcl > $(1)/def-repair/$$2.log 2>&1 \
	        || { tail -n 20 $(1)/def-repair/$$2.log; echo "def repair: $$1 could not be read back"; exit 1; }; \
	    python3 scripts/spef_connected.py $(1)/def-repair/$$2.spef $(1)/def-repair/$$2.pins \
	        $(1)/def-repair/$$2.rpt > /dev/null; \
	}; \
	if readback $(1)/final.def written; then \
	    echo "def repair: every net of $(1)/final.def reads back whole"; exit 0; fi; \
	nets=$$(sed -n 's/^FAIL net \([^:]*\): .* pins in .* parts$$/\1/p' $(1)/def-repair/written.rpt); \
	test -n "$$nets" || { cat $(1)/def-repair/written.rpt; echo "def repair: no net to write again"; exit 1; }; \
	grep '^FAIL net' $(1)/def-repair/written.rpt; \
	python3 flow/def_order.py $(1)/final.def $(1)/def-repair/ordered.def $$nets || exit 1; \
	readback $(1)/def-repair/ordered.def ordered \
	    || { grep '^FAIL' $(1)/def-repair/ordered.rpt; echo "def repair: a net is still apart"; exit 1; }; \
	mv $(1)/def-repair/ordered.def $(1)/final.def; \
	echo "def repair: $$(echo $$nets | wc -w) nets of $(1)/final.def written again, every net reads back whole"
endef
