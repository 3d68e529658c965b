# SPEED GRADE 1.1 GHz (level ipf_1100)
# The released ECO version's patched copy, synthesized at the grade's clock
# and laid out again by the block's flow in a folder of its own, with the
# grade's constraint files and settings. The released levels' folders,
# constraint files and keys are untouched.

GRADE_DIR ?= $(BUILD)/grade
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_PNR_DIR := $(GRADE_DIR)/pnr
GRADE_BACKEND_DIR := $(GRADE_DIR)/backend
GRADE_FUNC_SDC := constraints/ipf_1100_func.sdc
GRADE_SDCS := $(GRADE_FUNC_SDC) constraints/ipf_shift.sdc constraints/ipf_common.sdc
GRADE_SETTINGS ?= flow/grade_settings.tcl
# The parity counter's and refill check's budgets of the ECO synthesis hold
# here too: they are tighter than the grade's period.
GRADE_SYNTH_SDC := eco/synth.sdc

.PHONY: grade grade-synth grade-place grade-groute grade-route grade-gds grade-views grade-early grade-signoff grade-checks \
  grade-picture grade-timing-check

# SYNTHESIS
grade-synth: $(GRADE_SYNTH_DIR)/ipf.v

$(GRADE_SYNTH_DIR)/inputs.key: $(ECO_DESIGN) FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(ECO_DESIGN) $(ECO_RTL) tools/synth.sh tools/synth.tcl $(GRADE_FUNC_SDC) constraints/ipf_common.sdc $(GRADE_SYNTH_SDC))

$(GRADE_SYNTH_DIR)/ipf.v: $(GRADE_SYNTH_DIR)/inputs.key
	@rm -f $@
	SYNTH='$(SYNTH)' tools/synth.sh out=$(GRADE_SYNTH_DIR) waves=$(NUM_WAVES) threads=$(SYNTH_THREADS) \
	  func_sdc=$(GRADE_FUNC_SDC) sdc=$(GRADE_SYNTH_SDC) $(ECO_RTL)
	@cp $< $(GRADE_SYNTH_DIR)/reports/inputs.key

# LAYOUT
# The block's stages, keys and scripts, pointed at the grade's folders.
GRADE_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(GRADE_PNR_DIR) BACKEND_DIR=$(GRADE_BACKEND_DIR) \
  PNR_NETLIST=$(GRADE_SYNTH_DIR)/ipf.v PNR_SDC=$(GRADE_FUNC_SDC) BACKEND_SDCS='$(GRADE_SDCS)' \
  FLOW_LEVEL_SETTINGS=$(GRADE_SETTINGS) THREADS=$(THREADS)

grade-place: grade-synth
	$(GRADE_MAKE) place

# Global route alone, where each trial is judged before detailed routing.
grade-groute: grade-synth
	$(GRADE_MAKE) $(GRADE_BACKEND_DIR)/groute.odb

grade-route: grade-synth
	$(GRADE_MAKE) eco_fix

grade-gds: grade-synth
	$(GRADE_MAKE) gds

grade-views: grade-synth
	$(GRADE_MAKE) views

grade: grade-gds grade-views

# EARLY SIGN-OFF OF THE PLACED GRADE
grade-early: grade-place
	signoff run signoff/ipf_1100.toml --early $(GRADE_PNR_DIR)/place.def --out $(GRADE_DIR)/early

# The sign-off command's timing groups alone, between layouts.
grade-timing-check: grade-route
	signoff run signoff/ipf_1100.toml --only slack,electrical,clocks --out $(GRADE_DIR)/timing_check

# OWN CHECKS
# Vt mix, floorplan on the placed and routed block, scan shift and
# four-state reset on the grade's final netlist and layout.
GRADE_OWN_CHECKS := check-floorplan check-floorplan-routed cells scan-shift reset-x

grade-checks: grade-gds
	@failed=""; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(GRADE_MAKE) $$check NETLIST=$(GRADE_BACKEND_DIR)/final.v \
	    SCAN_TABLE=$(GRADE_BACKEND_DIR)/reports/scan_chains.tsv || failed="$$failed grade:$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed:$$failed"; exit 1; fi

# PICTURE
grade-picture: runs/ipf_1100_routed.png

runs/ipf_1100_routed.png: $(GRADE_BACKEND_DIR)/final.def scripts/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=480 $(ROUTED_PICTURE) > $(GRADE_BACKEND_DIR)/picture.log 2>&1 \
	  || { tail -20 $(GRADE_BACKEND_DIR)/picture.log; exit 1; }
