# METAL-ONLY CHANGE ON THE DERIVATIVE (level ipf_compact_metal)
# The return prediction switch laid onto the base's spare cells: the nets
# that it joins are found by function in the base's netlist, the spares are
# wired up, and the changed nets are routed on M2 to M6 while every other
# net keeps its wires. Each step is keyed on the content of its inputs.

METAL_BASE_DIR ?= $(COMPACT_BACKEND_DIR)
METAL_BACKEND_DIR ?= $(BUILD)/compact_metal/backend
METAL_LIBERTY = $(ECO_SYNTH_DIR)/libraries.txt
METAL_ENV = PNR_DIR=$(METAL_BACKEND_DIR) PNR_HOOKS=$(PNR_HOOKS) FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS)
METAL_TCL = flow/metal_settings.tcl flow/load.tcl flow/settings.tcl $(COMPACT_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)
# The final stage's inputs, named here rather than taken from the block's
# lists, which a level's own make call sets otherwise; a check that calls
# make for the derivative must not find the key changed.
METAL_FINAL_COMMON = flow/backend_load.tcl flow/backend_settings.tcl flow/port_skew.tcl \
  constraints/ipf_func.sdc constraints/ipf_shift.sdc constraints/ipf_common.sdc
METAL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef
METAL_CELL_LEFS = $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: metal-layout metal-plan

metal-plan: $(METAL_BACKEND_DIR)/plan.tsv
metal-layout: $(addprefix $(METAL_BACKEND_DIR)/final.,odb def v spef gds)

# PLAN
# Entry registers and the nets that compute the write and read selects.
$(METAL_BACKEND_DIR)/plan.key: FORCE
	$(call update_key,sha256sum scripts/metal_patch.py scripts/netlist.py $(METAL_BASE_DIR)/final.v \
	  $(METAL_BASE_DIR)/final.def $(METAL_LIBERTY))

$(METAL_BACKEND_DIR)/plan.tsv: $(METAL_BACKEND_DIR)/plan.key
	python3 scripts/metal_patch.py $(METAL_BASE_DIR)/final.v $(addprefix --liberty ,$(shell cat $(METAL_LIBERTY))) \
	  --def $(METAL_BASE_DIR)/final.def \
	  --out $@.new > $(METAL_BACKEND_DIR)/plan.log || { cat $(METAL_BACKEND_DIR)/plan.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $(METAL_BACKEND_DIR)/plan.log

# SPARES WIRED UP AND CHANGED NETS ROUTED
# The spares are wired up on the base's database; every other net's wiring
# then becomes special wiring in a scratch DEF, which the router holds as it
# stands while it routes the changed nets. A spare whose pin the held wiring
# shuts in is passed over and the change is laid again, up to
# METAL_ATTEMPTS times.
METAL_ATTEMPTS ?= 8

$(METAL_BACKEND_DIR)/route.key: $(METAL_BACKEND_DIR)/plan.tsv FORCE
	$(call update_key,$(firstword $(PNR)) -version 2>&1 | head -1; echo THREADS=$(THREADS) METAL_ATTEMPTS=$(METAL_ATTEMPTS); \
	  sha256sum flow/metal_patch.tcl flow/metal_route.tcl scripts/metal_def.py flow/backend_load.tcl \
	  flow/backend_settings.tcl $(METAL_TCL) $< $(METAL_BASE_DIR)/final.odb)

$(METAL_BACKEND_DIR)/routed.def: $(METAL_BACKEND_DIR)/route.key
	@rm -f $(METAL_BACKEND_DIR)/unreachable.txt $@; touch $(METAL_BACKEND_DIR)/unreachable.txt
	@for attempt in $$(seq $(METAL_ATTEMPTS)); do \
	  echo "metal: attempt $$attempt"; \
	  $(METAL_ENV) METAL_BASE_DB=$(METAL_BASE_DIR)/final.odb METAL_PLAN=$(METAL_BACKEND_DIR)/plan.tsv \
	    METAL_UNREACHABLE=$(METAL_BACKEND_DIR)/unreachable.txt \
	    $(PNR) flow/metal_patch.tcl > $(METAL_BACKEND_DIR)/patch.log 2>&1 \
	    || { tail -30 $(METAL_BACKEND_DIR)/patch.log; exit 1; }; \
	  grep "^signal\|side:\|repeater\|spare cells used\|passed over" $(METAL_BACKEND_DIR)/patch.log; \
	  python3 scripts/metal_def.py hold $(METAL_BACKEND_DIR)/patch.def --nets $(METAL_BACKEND_DIR)/reports/metal_nets.txt \
	    $(addprefix --lef ,$(METAL_LEFS)) --base $(METAL_BASE_DIR)/final.def $(addprefix --cell-lef ,$(METAL_CELL_LEFS)) \
	    --landing-lef $(METAL_BACKEND_DIR)/landing.lef --landings $(METAL_BACKEND_DIR)/reports/metal_landings.tsv \
	    --out $(METAL_BACKEND_DIR)/held.def || exit 1; \
	  if $(METAL_ENV) METAL_HELD_DEF=$(METAL_BACKEND_DIR)/held.def METAL_CELLS=$(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	    METAL_LANDING_LEF=$(METAL_BACKEND_DIR)/landing.lef \
	    /usr/bin/time -f "wall_s %e peak_kb %M" \
	    -o $(METAL_BACKEND_DIR)/route.time $(PNR) flow/metal_route.tcl > $(METAL_BACKEND_DIR)/route.log 2>&1; then \
	    grep "router markers" $(METAL_BACKEND_DIR)/route.log; cat $(METAL_BACKEND_DIR)/route.time; exit 0; fi; \
	  shut=$$( { sed -n 's|.*No access point for \([^/ ]*\)/.*|\1|p' $(METAL_BACKEND_DIR)/route.log | head -1; \
	    sed -n 's|^pass over: ||p' $(METAL_BACKEND_DIR)/route.log; } ); \
	  if [ -z "$$shut" ]; then tail -30 $(METAL_BACKEND_DIR)/route.log; exit 1; fi; \
	  for name in $$shut; do echo "metal: passed over: $$name"; echo $$name >> $(METAL_BACKEND_DIR)/unreachable.txt; done; \
	done; echo "metal: no routable set of spares in $(METAL_ATTEMPTS) attempts"; exit 1

$(METAL_BACKEND_DIR)/patch.def $(METAL_BACKEND_DIR)/reports/metal_nets.txt $(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
  $(METAL_BACKEND_DIR)/reports/metal_landings.tsv: \
  $(METAL_BACKEND_DIR)/routed.def ; @:

$(METAL_BACKEND_DIR)/spliced.def: $(METAL_BACKEND_DIR)/routed.def
	python3 scripts/metal_def.py splice $(METAL_BACKEND_DIR)/patch.def --routed $< \
	  --nets $(METAL_BACKEND_DIR)/reports/metal_nets.txt --landings $(METAL_BACKEND_DIR)/reports/metal_landings.tsv \
	  $(addprefix --lef ,$(METAL_LEFS)) --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# EXTRACTED DATABASE AND REPORTS
$(METAL_BACKEND_DIR)/final.key: $(METAL_BACKEND_DIR)/spliced.def FORCE
	$(call update_key,$(firstword $(PNR)) -version 2>&1 | head -1; \
	  sha256sum flow/metal_final.tcl $(METAL_FINAL_COMMON) $(METAL_TCL) $< $(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	  $(METAL_BACKEND_DIR)/plan.tsv)

$(METAL_BACKEND_DIR)/final.odb: $(METAL_BACKEND_DIR)/final.key
	@echo "metal final: flow/metal_final.tcl"
	@$(METAL_ENV) METAL_SPLICED_DEF=$(METAL_BACKEND_DIR)/spliced.def METAL_CELLS=$(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	  METAL_PLAN=$(METAL_BACKEND_DIR)/plan.tsv $(PNR) flow/metal_final.tcl > $(METAL_BACKEND_DIR)/final.log 2>&1 \
	  || { tail -30 $(METAL_BACKEND_DIR)/final.log; rm -f $@; exit 1; }
	@if grep -i "not found" $(METAL_BACKEND_DIR)/final.log; then echo "metal final: a constraint matches nothing"; rm -f $@; exit 1; fi
	@cat $(METAL_BACKEND_DIR)/reports/metal_paths.txt

$(METAL_BACKEND_DIR)/final.def $(METAL_BACKEND_DIR)/final.v $(METAL_BACKEND_DIR)/final.spef: $(METAL_BACKEND_DIR)/final.odb ; @:

$(METAL_BACKEND_DIR)/final.gds: $(METAL_BACKEND_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KIT)/KLayout/asap7.lyt --top ipf --out $@ \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(METAL_BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_BACKEND_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_BACKEND_DIR)/gds.log

# OWN CHECKS
# The floorplan check on the routed metal level against the derivative's
# outline, the Vt mix, scan shift through the base's chains and four-state
# reset on its netlist, and the change count against the base: no cell of
# the base may be added, removed, resized or moved.
.PHONY: metal-checks metal-count metal-windows

metal-count: $(METAL_BACKEND_DIR)/final.def
	@mkdir -p $(METAL_BACKEND_DIR)/reports
	python3 scripts/eco_count.py $(METAL_BASE_DIR)/final.def $< --limit-pct 0 $(addprefix --macro ,$(ECO_MACROS)) \
	  > $(METAL_BACKEND_DIR)/reports/metal_count.txt; status=$$?; \
	  grep -v "^\(added\|removed\|resized\|moved\) [^0-9]" $(METAL_BACKEND_DIR)/reports/metal_count.txt; exit $$status

metal-checks: $(METAL_BACKEND_DIR)/final.def $(METAL_BACKEND_DIR)/final.v
	@failed=""; \
	CHECK_LEVEL=ipf_compact FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS) CHECK_DEF=$(METAL_BACKEND_DIR)/final.def \
	  CHECK_REPORT=$(METAL_BACKEND_DIR)/reports/check_floorplan_routed.txt $(CHECK_FLOORPLAN) || failed="$$failed metal:check-floorplan-routed"; \
	for check in cells scan-shift reset-x; do \
	  $(COMPACT_MAKE) $$check NETLIST=$(METAL_BACKEND_DIR)/final.v \
	    SCAN_TABLE=$(COMPACT_BACKEND_DIR)/reports/scan_chains.tsv || failed="$$failed metal:$$check"; \
	done; \
	$(MAKE) --no-print-directory metal-count || failed="$$failed metal-count"; \
	if [ -n "$$failed" ]; then echo "metal-checks: failed:$$failed"; exit 1; fi

# DRC WINDOWS OF THE CHANGE
# Every window that holds an added or removed shape, and which of the
# metal level's DRC runs drew it (the whole sign-off run and the seeds in
# $(BUILD)/drc_seeds/ipf_compact_metal_seed*).
METAL_DRC_RUNS = $(BUILD)/signoff/ipf_compact_metal $(sort $(wildcard $(BUILD)/drc_seeds/ipf_compact_metal_seed*))

metal-windows: $(METAL_BACKEND_DIR)/final.def
	$(PYTHON_EXE) scripts/metal_windows.py --base $(METAL_BASE_DIR)/final.def --changed $< \
	  --nets $(METAL_BACKEND_DIR)/reports/metal_nets.txt --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  $(METAL_DRC_RUNS) > $(METAL_BACKEND_DIR)/reports/metal_windows.txt || exit 1
	@cat $(METAL_BACKEND_DIR)/reports/metal_windows.txt

# HAND-OFF VIEWS OF THE METAL LEVEL
# The block's view scripts on the metal level's database.
METAL_VIEWS_DIR := $(METAL_BACKEND_DIR)/views
METAL_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(METAL_VIEWS_DIR)/ipf_$(corner).lib) $(METAL_VIEWS_DIR)/ipf.lef

.PHONY: metal-views
metal-views: $(METAL_VIEW_FILES)

$(METAL_VIEWS_DIR)/ipf_%.lib: $(METAL_BACKEND_DIR)/final.odb flow/views_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(METAL_ENV) VIEW_CORNER=$* $(PNR) flow/views_timing.tcl > $(METAL_VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(METAL_VIEWS_DIR)/timing_$*.log; rm -f $@; exit 1; }

$(METAL_VIEWS_DIR)/ipf.lef: $(METAL_BACKEND_DIR)/final.odb flow/views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(METAL_ENV) $(PNR) flow/views.tcl > $(METAL_VIEWS_DIR)/views.log 2>&1 \
	  || { tail -20 $(METAL_VIEWS_DIR)/views.log; rm -f $@; exit 1; }
