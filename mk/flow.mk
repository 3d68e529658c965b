# FLOORPLAN THROUGH DETAILED PLACEMENT
# One session of the place and route tool a stage, each reading the previous stage's database.
# A stage's key file holds the hashes of its inputs and changes only when
# they do, so a stage reruns exactly when its script, the settings, the
# constraints or the database before it changed.

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/ipf.v
# Placement is timed in functional mode, where scan_en is held low. The flow
# SDC leaves scan_en free for hold repair on the shift paths once the clock
# tree exists; before that it only adds setup paths from scan_en that no mode
# has, and the placer buys them with a chain of inverters.
PNR_SDC ?= constraints/ipf_func.sdc
PNR_HOOKS := tools/hooks
PNR_ENV = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_HOOKS=$(PNR_HOOKS)

# A level laid out with other values names its settings file here.
FLOW_LEVEL_SETTINGS ?=
PNR_ENV += FLOW_LEVEL_SETTINGS=$(FLOW_LEVEL_SETTINGS)
# Each stage is keyed on the files that it reads: placement reads PNR_SDC,
# which reads the shared constraints, and no other constraint file, so that
# another level's constraint files leave these stages as they are.
PNR_SDCS ?= $(PNR_SDC) constraints/ipf_common.sdc
PNR_COMMON = flow/load.tcl flow/settings.tcl $(PNR_SDCS) $(FLOW_LEVEL_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)

floorplan_SCRIPT := flow/floorplan.tcl
floorplan_INPUTS := $(PNR_NETLIST)
pdn_SCRIPT := flow/pdn.tcl
pdn_INPUTS := $(PNR_DIR)/floorplan.odb flow/grid.tcl
scan_SCRIPT := flow/scan_swap.tcl
scan_INPUTS := $(PNR_DIR)/pdn.odb
gplace_SCRIPT := flow/global_place.tcl
gplace_INPUTS := $(PNR_DIR)/scan.odb flow/spare_cells.tcl
stitch_SCRIPT := flow/scan_stitch.tcl
stitch_INPUTS := $(PNR_DIR)/gplace.odb
repair_SCRIPT := flow/repair.tcl
repair_INPUTS := $(PNR_DIR)/stitch.odb
place_SCRIPT := flow/detail_place.tcl
place_INPUTS := $(PNR_DIR)/repair.odb
congestion_SCRIPT := flow/congestion.tcl
congestion_INPUTS := $(PNR_DIR)/place.odb

PNR_STAGES := floorplan pdn scan gplace stitch repair place congestion

.PHONY: floorplan place congestion picture pin-order check-floorplan check-floorplan-case check-constraint-case early FORCE
FORCE:

floorplan: $(PNR_DIR)/pdn.odb
place: $(PNR_DIR)/place.odb
congestion: $(PNR_DIR)/congestion.odb

# STAGE KEYS AND RUNS
.SECONDEXPANSION:
$(addprefix $(PNR_DIR)/,$(addsuffix .key,$(PNR_STAGES))): $(PNR_DIR)/%.key: $$($$*_SCRIPT) $$($$*_INPUTS) $(PNR_COMMON) FORCE
	@mkdir -p $(@D)
	@{ $(firstword $(PNR)) -version 2>&1 | head -1; sha256sum $($*_SCRIPT) $($*_INPUTS) $(PNR_COMMON); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(addprefix $(PNR_DIR)/,$(addsuffix .odb,$(PNR_STAGES))): $(PNR_DIR)/%.odb: $(PNR_DIR)/%.key
	@echo "$*: $($*_SCRIPT) on $(THREADS) threads"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) $($*_SCRIPT) > $(PNR_DIR)/$*.log 2>&1 \
	  || { tail -30 $(PNR_DIR)/$*.log; rm -f $@; exit 1; }; \
	if grep -i "not found" $(PNR_DIR)/$*.log; then echo "$*: a constraint matches nothing"; rm -f $@; exit 1; fi; \
	echo "$*: done in $$(( $$(date +%s) - start )) s"

# PICTURES
# The small picture of the whole block goes into the README; the close view
# shows the routing congestion of the inner corner, where the fill bus and the
# bank outputs cross.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl

picture: runs/ipf_placed.png runs/ipf_inner_corner.png

runs/ipf_placed.png: $(PNR_DIR)/place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/place.def PICTURE_OUT=$@ PICTURE_WIDTH=480 $(PICTURE) > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

runs/ipf_inner_corner.png: $(PNR_DIR)/place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(PNR_DIR)/place.def PICTURE_OUT=$@ PICTURE_WIDTH=800 PICTURE_VIEW=corner \
	  $(PICTURE) > $(PNR_DIR)/picture_corner.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_corner.log; exit 1; }

# PIN ORDER
# The floorplan stage writes every pin's edge and position; the copy under
# runs/ is the one that integration reads.
pin-order: runs/ipf_pin_order.tsv

runs/ipf_pin_order.tsv: $(PNR_DIR)/floorplan.odb
	cp $(PNR_DIR)/reports/pin_order.tsv $@

# FLOORPLAN AND SCAN CHECK
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/place.odb
	CHECK_DEF=$(PNR_DIR)/place.def CHECK_REPORT=$(PNR_DIR)/reports/check_floorplan.txt $(CHECK_FLOORPLAN)

# The check must refuse a layout that breaks the floorplan: this one has a
# macro turned, a cell, a pin and a wire in the notch, fill pins out of order and
# pins off their tracks.
check-floorplan-case:
	@mkdir -p $(PNR_DIR)/cases
	CHECK_DEF=tests/cases/floorplan_bad.def CHECK_REPORT=$(PNR_DIR)/cases/check_floorplan_bad.txt \
	  $(CHECK_FLOORPLAN); test $$? -eq 1
	@grep -c "^FAIL" $(PNR_DIR)/cases/check_floorplan_bad.txt

# A constraint that matches nothing must stop the floorplan stage.
check-constraint-case:
	@mkdir -p $(PNR_DIR)/cases
	$(MAKE) --no-print-directory PNR_DIR=$(PNR_DIR)/cases/sdc PNR_SDC=tests/cases/constraint_unmatched.sdc \
	  PNR_NETLIST=$(PNR_NETLIST) $(PNR_DIR)/cases/sdc/floorplan.odb; test $$? -ne 0

# EARLY SIGN-OFF
early: $(PNR_DIR)/place.odb
	@test -f signoff/ipf.toml || { echo "early: signoff/ipf.toml is missing"; exit 1; }
	signoff run signoff/ipf.toml --early $(PNR_DIR)/place.def --out $(PNR_DIR)/early
