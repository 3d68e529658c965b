# COMPACT DERIVATIVE (level ipf_compact)
# The released ECO version's netlist (the patched copy's synthesis at
# 960 MHz) laid out again by the block's flow in a smaller L, in a folder of
# its own, with the derivative's settings. The released levels' folders,
# constraint files and keys are untouched.

COMPACT_DIR ?= $(BUILD)/compact
COMPACT_PNR_DIR := $(COMPACT_DIR)/pnr
COMPACT_BACKEND_DIR := $(COMPACT_DIR)/backend
COMPACT_SETTINGS ?= flow/compact_settings.tcl
COMPACT_NETLIST = $(ECO_SYNTH_DIR)/ipf.v

.PHONY: compact compact-place compact-groute compact-route compact-gds compact-views compact-early compact-checks \
  compact-pictures compact-ir-sources compact-ir-estimate compact-timing-check compact-pin-order compact-pin-order-case

# LAYOUT
# The block's stages, keys and scripts, pointed at the derivative's folders.
# The layout's functional constraints add the spare entry margin to the
# block's (flow/compact_settings.tcl, func_sdc).
COMPACT_FLOW_SDC := constraints/ipf_compact_flow.sdc
COMPACT_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(COMPACT_PNR_DIR) BACKEND_DIR=$(COMPACT_BACKEND_DIR) \
  PNR_NETLIST=$(COMPACT_NETLIST) FLOW_LEVEL_SETTINGS=$(COMPACT_SETTINGS) CHECK_LEVEL=ipf_compact THREADS=$(THREADS) \
  PNR_SDC=$(COMPACT_FLOW_SDC) PNR_SDCS='$(COMPACT_FLOW_SDC) constraints/ipf_func.sdc constraints/ipf_common.sdc' \
  BACKEND_SDCS='$(COMPACT_FLOW_SDC) constraints/ipf_func.sdc constraints/ipf_shift.sdc constraints/ipf_common.sdc'

compact-place: eco-synth
	$(COMPACT_MAKE) place

# Global route alone, where each trial is judged before detailed routing.
compact-groute: eco-synth
	$(COMPACT_MAKE) $(COMPACT_BACKEND_DIR)/groute.odb

compact-route: eco-synth
	$(COMPACT_MAKE) eco_fix

compact-gds: eco-synth
	$(COMPACT_MAKE) gds

# The base's views, then the metal level's.
compact-views: eco-synth
	$(COMPACT_MAKE) views
	$(MAKE) --no-print-directory metal-views THREADS=$(THREADS)

compact: compact-gds compact-views

# EARLY SIGN-OFF OF THE PLACED DERIVATIVE
compact-early: compact-place
	signoff run signoff/ipf_compact.toml --early $(COMPACT_PNR_DIR)/place.def --out $(COMPACT_DIR)/early

# The sign-off command's timing groups alone, between layouts.
compact-timing-check: compact-route
	signoff run signoff/ipf_compact.toml --only slack,electrical,clocks --out $(COMPACT_DIR)/timing_check

# POWER
# Feed points of the derivative's pads for its sign-off configuration, and
# our static drop estimate of the placed derivative. Before the derivative
# has a power run of its own, the ECO version's serves, whose instances the
# derivative's netlist mostly shares by name.
compact-ir-sources:
	python3 scripts/feed_sources.py $(COMPACT_PNR_DIR)/reports/feed_points.tsv

COMPACT_IR_POWER ?= $(BUILD)/signoff/ipf_eco/power/instances.tsv

compact-ir-estimate: compact-place
	$(COMPACT_MAKE) ir-estimate IR_DB=$(COMPACT_PNR_DIR)/place.odb IR_POWER=$(COMPACT_IR_POWER) \
	  IR_OUT=$(COMPACT_DIR)/ir_estimate

# OWN CHECKS
# Vt mix, floorplan on the placed and routed derivative against its own
# outline and shares, scan shift and four-state reset on its final netlist
# and layout.
COMPACT_OWN_CHECKS := check-floorplan check-floorplan-routed cells scan-shift reset-x

compact-checks: compact-gds
	@failed=""; \
	for check in $(COMPACT_OWN_CHECKS); do \
	  $(COMPACT_MAKE) $$check NETLIST=$(COMPACT_BACKEND_DIR)/final.v \
	    SCAN_TABLE=$(COMPACT_BACKEND_DIR)/reports/scan_chains.tsv || failed="$$failed compact:$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-checks: failed:$$failed"; exit 1; fi

# PICTURES
# The placed density picture and the routed picture of the derivative.
compact-pictures: runs/ipf_compact_placed.png runs/ipf_compact_routed.png

runs/ipf_compact_placed.png: $(COMPACT_PNR_DIR)/place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(COMPACT_PNR_DIR)/place.def PICTURE_OUT=$@ PICTURE_WIDTH=480 $(PICTURE) \
	  > $(COMPACT_PNR_DIR)/picture.log 2>&1 || { tail -20 $(COMPACT_PNR_DIR)/picture.log; exit 1; }

runs/ipf_compact_routed.png: $(COMPACT_BACKEND_DIR)/final.def scripts/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=480 $(ROUTED_PICTURE) > $(COMPACT_BACKEND_DIR)/picture.log 2>&1 \
	  || { tail -20 $(COMPACT_BACKEND_DIR)/picture.log; exit 1; }

# PIN ORDER
# The sign-off command's pin_order check sorts pins to the sides of the
# bounding box, which the smaller outline moves the notch's pins between,
# so our own check holds the derivative's pin table to the released one by
# edge, layer and order. It must refuse a table with two fill pins swapped.
compact-pin-order: compact-place
	python3 scripts/pin_order_check.py runs/ipf_pin_order.tsv $(COMPACT_PNR_DIR)/reports/pin_order.tsv

compact-pin-order-case: compact-place
	@mkdir -p $(COMPACT_DIR)/cases
	awk -F'\t' 'BEGIN {OFS = "\t"} $$2 == "fill_data[7]" {$$2 = "fill_data[8]"; print; next} \
	  $$2 == "fill_data[8]" {$$2 = "fill_data[7]"; print; next} {print}' \
	  $(COMPACT_PNR_DIR)/reports/pin_order.tsv > $(COMPACT_DIR)/cases/pin_order_swapped.tsv
	python3 scripts/pin_order_check.py runs/ipf_pin_order.tsv $(COMPACT_DIR)/cases/pin_order_swapped.tsv; test $$? -eq 1

# SPARE CELLS
# Count by type, area, chains, and the distance rule: every cell of the
# block within SPARE_DISTANCE um of a cluster, each entry register of the
# metal change within 5 um of one, the write data port buffered at its pin,
# and clusters along the entry path no further apart than 120 um. The case
# takes cluster 0, beside the read-back register, out and must fail.
SPARE_DISTANCE := 27.5
SPARE_LEFS = $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(GDS_LEFS)))
SPARE_REPORT = python3 scripts/spare_report.py $(SPARE_LEFS) --anchor 'u_registers.reg_rdata[8]' \
  --anchor u_scanner.stage_return --port 'reg_wdata[8]' --max-distance $(SPARE_DISTANCE) \
  --max-anchor-distance 5 --max-path-gap 120

.PHONY: compact-spares compact-spares-case

compact-spares: compact-gds
	@mkdir -p $(COMPACT_BACKEND_DIR)/reports
	$(SPARE_REPORT) $(COMPACT_BACKEND_DIR)/final.def --chains $(COMPACT_BACKEND_DIR)/reports/scan_chains.tsv \
	  > $(COMPACT_BACKEND_DIR)/reports/spare_report.txt; status=$$?; cat $(COMPACT_BACKEND_DIR)/reports/spare_report.txt; \
	  exit $$status

compact-spares-case: compact-gds
	@mkdir -p $(COMPACT_DIR)/cases
	$(SPARE_REPORT) $(COMPACT_BACKEND_DIR)/final.def --drop-cluster 0 > $(COMPACT_DIR)/cases/spare_report_dropped.txt; \
	  status=$$?; grep "FAIL\|largest\|entry u_reg" $(COMPACT_DIR)/cases/spare_report_dropped.txt; \
	  test $$status -eq 1 && grep -q "^FAIL: distance" $(COMPACT_DIR)/cases/spare_report_dropped.txt
