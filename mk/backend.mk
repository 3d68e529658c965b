# CLOCK TREE THROUGH HAND-OFF
# The stages after detailed placement, each one session of the router that
# reads the database before it. Keys hold the hashes of a stage's inputs as
# in the placement stages, so a stage reruns exactly when its script, the
# settings, the constraints or the database before it changed.

BACKEND_DIR ?= $(BUILD)/backend
BACKEND_REPORTS := $(BACKEND_DIR)/reports
BACKEND_ENV = PNR_DIR=$(BACKEND_DIR) PLACE_DB=$(PNR_DIR)/place.odb PNR_HOOKS=$(PNR_HOOKS) \
  FLOW_LEVEL_SETTINGS=$(FLOW_LEVEL_SETTINGS) \
  $(if $(ROUTE_OVERFLOW_LIMIT),ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT))
# The constraint files that the stages after placement read: the level's
# functional and shift files (func_sdc and shift_sdc in the settings) and
# the shared one.
BACKEND_SDCS ?= constraints/ipf_func.sdc constraints/ipf_shift.sdc constraints/ipf_common.sdc
BACKEND_COMMON = flow/load.tcl flow/settings.tcl flow/backend_load.tcl flow/backend_settings.tcl flow/port_skew.tcl \
  $(BACKEND_SDCS) $(FLOW_LEVEL_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)

cts_SCRIPT := flow/cts.tcl
cts_INPUTS = $(PNR_DIR)/place.odb
groute_SCRIPT := flow/global_route.tcl
groute_INPUTS := $(BACKEND_DIR)/cts.odb
route_SCRIPT := flow/detail_route.tcl
route_INPUTS := $(BACKEND_DIR)/groute.odb
final_SCRIPT := flow/eco_fix.tcl
final_INPUTS := $(BACKEND_DIR)/route.odb

BACKEND_STAGES := cts groute route final

.SECONDEXPANSION:

.PHONY: cts route eco_fix gds gds-case views backend-picture ir-sources ir timing-check signoff check-floorplan-routed

cts: $(BACKEND_DIR)/cts.odb
route: $(BACKEND_DIR)/route.odb
eco_fix: $(BACKEND_DIR)/final.odb

# STAGE KEYS AND RUNS
# Each run's wall time and peak memory go to its .time file.
$(addprefix $(BACKEND_DIR)/,$(addsuffix .key,$(BACKEND_STAGES))): $(BACKEND_DIR)/%.key: $$($$*_SCRIPT) $$($$*_INPUTS) $(BACKEND_COMMON) FORCE
	@mkdir -p $(@D)
	@{ $(firstword $(PNR)) -version 2>&1 | head -1; echo "ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT)"; \
	  sha256sum $($*_SCRIPT) $($*_INPUTS) $(BACKEND_COMMON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(addprefix $(BACKEND_DIR)/,$(addsuffix .odb,$(BACKEND_STAGES))): $(BACKEND_DIR)/%.odb: $(BACKEND_DIR)/%.key
	@echo "$*: $($*_SCRIPT) on $(THREADS) threads"
	@$(BACKEND_ENV) /usr/bin/time -f "wall_s %e peak_kb %M" -o $(BACKEND_DIR)/$*.time \
	  $(PNR) $($*_SCRIPT) > $(BACKEND_DIR)/$*.log 2>&1 \
	  || { tail -30 $(BACKEND_DIR)/$*.log; rm -f $@; exit 1; }
	@if grep -i "not found" $(BACKEND_DIR)/$*.log; then echo "$*: a constraint matches nothing"; rm -f $@; exit 1; fi
	@echo "$*: $$(cat $(BACKEND_DIR)/$*.time)"

# Written by the stage that writes the database. The empty recipe makes make
# read their dates again once the stage has run, so that what is built from
# them (the GDS) follows in the same run.
$(BACKEND_DIR)/route.spef: $(BACKEND_DIR)/route.odb ; @:
$(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v $(BACKEND_DIR)/final.spef: $(BACKEND_DIR)/final.odb ; @:

# GDS
# KLayout streams the final DEF with the kit's layer map and reads the cells'
# layouts under it. The macros have no layout and stay empty cells.
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(addprefix $(KIT)/lef/,fakeram7_64x256.lef fakeregfile_128x64.lef fakeram_256x64.lef)
GDS_CELLS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(BACKEND_DIR)/final.gds

$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KIT)/KLayout/asap7.lyt --top ipf --out $@ \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(BACKEND_DIR)/gds.log

# The merge must refuse a layout that places cells it has no layout for:
# this DEF places two LVT cells and is given the SLVT layouts alone.
gds-case:
	@mkdir -p $(BACKEND_DIR)/cases
	$(PYTHON_EXE) flow/gds.py --def tests/cases/gds_missing_cell.def --tech $(KIT)/KLayout/asap7.lyt \
	  --top ipf --out $(BACKEND_DIR)/cases/gds_missing_cell.gds \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef --lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds > $(BACKEND_DIR)/cases/gds_missing_cell.log 2>&1; \
	  test $$? -eq 1 && grep -q "cells without a layout" $(BACKEND_DIR)/cases/gds_missing_cell.log

# HAND-OFF VIEWS
# Each corner's timing view and SPEF comes from a session with that corner
# alone. The abstract, netlist, mode SDCs and pin table come from one more.
VIEWS_DIR := $(BACKEND_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/ipf_$(corner).lib) $(VIEWS_DIR)/ipf.lef

views: $(VIEW_FILES)

$(VIEWS_DIR)/ipf_%.lib: $(BACKEND_DIR)/final.odb flow/views_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(BACKEND_ENV) VIEW_CORNER=$* $(PNR) flow/views_timing.tcl > $(VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/timing_$*.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/ipf.lef: $(BACKEND_DIR)/final.odb flow/views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(BACKEND_ENV) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views.log; rm -f $@; exit 1; }

# PICTURE AND REPORT EXCERPTS
ROUTED_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/routed_picture.tcl

backend-picture: runs/ipf_routed.png runs/ipf_final_reports.txt

runs/ipf_routed.png: $(BACKEND_DIR)/final.def scripts/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=480 $(ROUTED_PICTURE) > $(BACKEND_DIR)/picture.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/picture.log; exit 1; }

runs/ipf_final_reports.txt: $(BACKEND_DIR)/final.odb scripts/report_excerpt.sh
	scripts/report_excerpt.sh $(BACKEND_REPORTS) > $@

# The floorplan check on the routed block: pins on their tracks and edges,
# nothing in the notch, macros and chains as placed.
check-floorplan-routed: $(BACKEND_DIR)/final.def
	CHECK_DEF=$< CHECK_REPORT=$(BACKEND_REPORTS)/check_floorplan_routed.txt $(CHECK_FLOORPLAN)

# IR DROP
# The feed points that the grid stage wrote are the supply sources of the
# sign-off configuration; this prints them in its form.
ir-sources:
	python3 scripts/feed_sources.py $(PNR_DIR)/reports/feed_points.tsv

ir: $(BACKEND_DIR)/final.def
	signoff run signoff/ipf.toml --only power,ir --out $(BACKEND_DIR)/ir

# The sign-off command's timing groups alone, between layouts.
timing-check: $(BACKEND_DIR)/final.def
	signoff run signoff/ipf.toml --only slack,electrical,clocks --out $(BACKEND_DIR)/timing_check

# SIGN-OFF
# The four levels (the block, the ECO version, the speed grade and the
# compact derivative) from a clean checkout to GDS and views, then the
# sign-off command on each and the project's own checks on each, every one
# run even when an earlier one failed. Any failure fails the target. The
# checks that take a netlist get that level's final one. A check whose
# target is missing fails like any other.
SIGNOFF_OWN_CHECKS := check-floorplan check-floorplan-routed cells scan-shift reset-x
SIGNOFF_ECO_CHECKS := eco-check-floorplan eco-count eco-except-check eco-equiv eco-scan-shift

# SIGNOFF_FLAGS passes --release, or --record after a change that moves
# the recorded figures.
SIGNOFF_FLAGS ?=

signoff: $(BACKEND_DIR)/final.gds views eco-layout eco-views grade-gds grade-views compact-gds compact-views \
  metal-layout metal-synth
	@failed=""; \
	signoff run signoff/ipf.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipf || failed="$$failed sign-off:ipf"; \
	signoff run signoff/ipf_eco.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipf_eco || failed="$$failed sign-off:ipf_eco"; \
	signoff run signoff/ipf_1100.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipf_1100 || failed="$$failed sign-off:ipf_1100"; \
	signoff run signoff/ipf_compact.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipf_compact || failed="$$failed sign-off:ipf_compact"; \
	signoff run signoff/ipf_compact_metal.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/ipf_compact_metal \
	  || failed="$$failed sign-off:ipf_compact_metal"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(BACKEND_DIR)/final.v SCAN_TABLE=$(BACKEND_REPORTS)/scan_chains.tsv || failed="$$failed $$check"; \
	done; \
	for check in cells reset-x; do \
	  $(MAKE) --no-print-directory $$check NETLIST=$(BUILD)/eco_backend/final.v || failed="$$failed eco:$$check"; \
	done; \
	for check in $(SIGNOFF_ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed grade-checks"; \
	for check in compact-checks compact-pin-order compact-pin-order-case compact-spares compact-spares-case metal-checks \
	  port-skew-levels port-skew-case; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: the five levels and their own checks passed"
