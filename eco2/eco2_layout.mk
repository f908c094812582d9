# Release 1.5: the fix in the metal layers of release 1.4's routed database

ECO2_START := $(SPARES_DIR)/final.odb
ECO2_START_DEF := $(SPARES_DIR)/final.def
ECO2_PLAN := $(ECO2_DIR)/plan

# Spare choice, committed: make eco2-fix-map writes it again
eco2-fix-map: $(SPARES_DIR)/final.odb
	python3 eco2/fix_map.py $(SPARES_DIR)/final.v $(SPARES_DIR)/final.def spares/spare_map.csv eco2/fix_netlist.v \
	    eco2/fix_avoid.txt eco2/fix_map.csv

# Edits, netlist and mapping report
$(eval $(call content_sum,eco2-plan,eco2/fix_plan.py eco2/netlists.py eco2/fix_netlist.v eco2/fix_map.csv \
    $(SUMS)/spares-final.sum))
$(SUMS)/eco2-plan.sum: $(SUMS)/spares-final.sum

$(ECO2_PLAN)/edit.tcl: $(SUMS)/eco2-plan.sum | $(SPARES_DIR)/final.odb
	python3 eco2/fix_plan.py $(SPARES_DIR)/final.v $(SPARES_DIR)/final.def eco2/fix_netlist.v eco2/fix_map.csv $(ECO2_PLAN)

$(ECO2_PLAN)/patched.v $(ECO2_PLAN)/route.list: $(ECO2_PLAN)/edit.tcl

# The patched netlist is proved equal to the patched RTL before the layout takes the edits
$(ECO2_PLAN)/proved: $(ECO2_PLAN)/edit.tcl $(ECO2_DIR)/syn/ihp/nce_top.v
	@rm -f $@
	cd $(ECO2_SRC) && $(CURDIR)/$(EQUIV) KIT=ihp RTL=rtl NETLIST=$(abspath $(ECO2_PLAN)/patched.v) \
	    STAGES=$(CURDIR)/$(ECO2_DIR)/syn/ihp/stages SCAN=1 THREADS=$(THREADS) OUT=$(CURDIR)/$(ECO2_PLAN)/eq \
	    > $(CURDIR)/$(ECO2_PLAN)/equiv.log 2>&1 || { tail -n 20 $(CURDIR)/$(ECO2_PLAN)/equiv.log; exit 1; }
	@echo "eco2: the patched netlist is proved equal to the patched RTL" | tee $@

eco2-plan: $(ECO2_PLAN)/proved

# Layout stages, each from the one before
ECO2_COMMON := flow/load.tcl $(FLOW_SETTINGS)
$(eval $(call content_sum,eco2-edit,$(ECO2_PLAN)/edit.tcl eco2/eco2_edit.tcl $(ECO2_COMMON)))
$(SUMS)/eco2-edit.sum: $(ECO2_PLAN)/proved

# $(call eco2_stage,NAME,COMMAND)
define eco2_stage
	@mkdir -p $(ECO2_DIR)/logs
	@echo "eco2: $(1)"
	@( $(2) ) > $(ECO2_DIR)/logs/$(1).log 2>&1 \
	    || { tail -n 40 $(ECO2_DIR)/logs/$(1).log; echo "eco2: $(1) failed, see $(ECO2_DIR)/logs/$(1).log"; exit 1; }
endef

ECO2_ENV = ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START)

$(ECO2_DIR)/eco2_1_edit.odb: $(SUMS)/eco2-edit.sum | $(SPARES_DIR)/final.odb
	$(call eco2_stage,edit,$(ECO2_ENV) ECO2_EDITS=$(ECO2_PLAN)/edit.tcl $(PNR_RUN) eco2/eco2_edit.tcl)

$(ECO2_DIR)/eco2_1_edit.def: $(ECO2_DIR)/eco2_1_edit.odb

eco2-edit: $(ECO2_DIR)/eco2_1_edit.odb

.PHONY: eco2-fix-map eco2-plan eco2-edit

# Route of the fix's nets alone, every other wire held, spliced into the edited DEF
$(eval $(call content_sum,eco2-route,$(SUMS)/eco2-edit.sum eco2/fix_route.tcl eco2/splice.py eco2/fix_check.py))
$(SUMS)/eco2-route.sum: $(SUMS)/eco2-edit.sum

ECO2_ROUTE = FIX_ROUTE_DEF=$(ECO2_DIR)/eco2_1_edit.def FIX_ROUTE_LIST=$(ECO2_PLAN)/route.list \
    FIX_ROUTE_OUT=$(ECO2_DIR)/eco2_2_scratch.def $(PNR_RUN) eco2/fix_route.tcl \
    && python3 eco2/splice.py $(ECO2_DIR)/eco2_1_edit.def $(ECO2_DIR)/eco2_2_scratch.def $(ECO2_PLAN)/route.list \
        $(ECO2_DIR)/eco2_2_spliced.def \
    && python3 eco2/fix_check.py $(ECO2_DIR)/eco2_1_edit.def $(ECO2_DIR)/eco2_2_spliced.def $(ECO2_PLAN)/route.list \
        $(ECO2_DIR)/reports/route_layers.rpt

$(ECO2_DIR)/eco2_2_spliced.def: $(SUMS)/eco2-route.sum | $(ECO2_DIR)/eco2_1_edit.odb
	$(call eco2_stage,route,$(ECO2_ROUTE))

# Final database, DEF and netlist
$(eval $(call content_sum,eco2-final,$(SUMS)/eco2-route.sum eco2/eco2_final.tcl))
$(eval $(call content_sum,eco2-gds,$(SUMS)/eco2-final.sum flow/gds.py))
$(SUMS)/eco2-final.sum: $(SUMS)/eco2-route.sum
$(SUMS)/eco2-gds.sum: $(SUMS)/eco2-final.sum

$(ECO2_DIR)/final.odb: $(SUMS)/eco2-final.sum | $(ECO2_DIR)/eco2_2_spliced.def
	$(call eco2_stage,final,$(ECO2_ENV) $(PNR_RUN) eco2/eco2_final.tcl)

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.odb

$(ECO2_DIR)/final.gds: $(SUMS)/eco2-gds.sum | $(ECO2_DIR)/final.odb
	$(call eco2_stage,gds,FLOW_DIR=$(ECO2_DIR) $(PYTHON_EXE) flow/gds.py)

# Masks that changed against release 1.4
$(ECO2_DIR)/reports/masks.rpt: $(ECO2_DIR)/final.gds $(SPARES_DIR)/final.gds eco2/masks.py
	$(PYTHON_EXE) eco2/masks.py $(SPARES_DIR)/final.gds $(ECO2_DIR)/final.gds $@

eco2-route: $(ECO2_DIR)/eco2_2_spliced.def
eco2-layout: $(ECO2_DIR)/final.odb
eco2-gds: $(ECO2_DIR)/final.gds
eco2-masks: $(ECO2_DIR)/reports/masks.rpt

.PHONY: eco2-route eco2-layout eco2-gds eco2-masks

# Failing cases of the route check and the mask comparison
ECO2_CASE_DIR := $(ECO2_DIR)/cases

eco2-route-case: $(ECO2_DIR)/eco2_2_spliced.def
	@mkdir -p $(ECO2_CASE_DIR)
	@for fault in metal5 via4 held; do \
	    python3 tests/cases/eco2_bad_splice.py $(ECO2_DIR)/eco2_2_spliced.def $(ECO2_PLAN)/route.list \
	        $(ECO2_CASE_DIR)/spliced_$$fault.def $$fault || exit 1; \
	    if python3 eco2/fix_check.py $(ECO2_DIR)/eco2_1_edit.def $(ECO2_CASE_DIR)/spliced_$$fault.def \
	            $(ECO2_PLAN)/route.list $(ECO2_CASE_DIR)/layers_$$fault.rpt > $(ECO2_CASE_DIR)/check_$$fault.log 2>&1; then \
	        echo "eco2-route-case: the route check passed a splice with a $$fault fault"; exit 1; \
	    fi; \
	    echo "eco2-route-case: the route check failed on a $$fault fault, as it must"; \
	done

eco2-masks-case: $(ECO2_DIR)/final.gds $(SPARES_DIR)/final.gds eco2/masks.py
	@mkdir -p $(ECO2_CASE_DIR)
	$(PYTHON_EXE) tests/cases/eco2_masks_metal5.py $(ECO2_DIR)/final.gds $(ECO2_CASE_DIR)/metal5.gds
	@if $(PYTHON_EXE) eco2/masks.py $(SPARES_DIR)/final.gds $(ECO2_CASE_DIR)/metal5.gds $(ECO2_CASE_DIR)/masks.rpt \
	        > $(ECO2_CASE_DIR)/masks.log 2>&1; then \
	    echo "eco2-masks-case: the comparison passed a layout with a Metal5 box added"; exit 1; fi
	@grep -q '^Metal5 .*top-level shapes' $(ECO2_CASE_DIR)/masks.rpt \
	    || { echo "eco2-masks-case: the comparison failed, but not on Metal5"; exit 1; }
	@echo "eco2-masks-case: the comparison failed on the added Metal5 box, as it must"

.PHONY: eco2-route-case eco2-masks-case

# Picture of the fix region
$(ECO2_DIR)/eco2.png: $(SUMS)/eco2-final.sum eco2/eco2_picture.py flow/placement_picture.py | $(ECO2_DIR)/final.odb
	$(PYTHON_EXE) eco2/eco2_picture.py $(ECO2_DIR)/final.def $(ECO2_PLAN)/route.list eco2/fix_map.csv $@ \
	    > $(ECO2_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(ECO2_DIR)/logs/picture.log; exit 1; }

eco2-picture: $(ECO2_DIR)/eco2.png

.PHONY: eco2-picture
