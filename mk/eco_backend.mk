# LATE CHANGE ON THE ROUTED DATABASE
# The patched synthesis is laid onto a copy of the closed database: new
# cells beside the stack macro, touched nets rerouted, everything else kept.
# Keys hold the hashes of each step's inputs, as in the back-end stages.

ECO_FROZEN_DB ?= $(BUILD)/backend/final.odb
ECO_FROZEN_DIR = $(patsubst %/,%,$(dir $(ECO_FROZEN_DB)))
ECO_FROZEN_DEF = $(ECO_FROZEN_DIR)/final.def
ECO_FROZEN_SPEF = $(ECO_FROZEN_DIR)/final.spef
ECO_FROZEN_NETLIST = $(ECO_FROZEN_DIR)/final.v
ECO_SYNTH_DIR ?= $(BUILD)/eco/synth
ECO_DESIGN ?= $(BUILD)/eco/src/design.json
ECO_BACKEND_DIR ?= $(BUILD)/eco_backend
ECO_LIMIT_PCT := 3
ECO_MACROS := fakeram7_64x256 fakeregfile_128x64 fakeram_256x64
ECO_SCAN_TWINS := DFFHQNx1_ASAP7_75t_L=SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L=SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L=SDFHx3_ASAP7_75t_L
# Where the change puts new logic in front of frozen logic, the loads of the
# frozen register's output move to the new net, so that the arbitration
# behind the withdrawn candidate stays as it was laid out.
ECO_REWIRES := 'u_resolver.held_taken_valid$$_SDFF_PP0_:QN=!u_resolver.held_taken_live'
ECO_ENV = PNR_DIR=$(ECO_BACKEND_DIR) PNR_HOOKS=$(PNR_HOOKS) ECO_FROZEN_DB=$(ECO_FROZEN_DB) \
  ECO_FROZEN_SPEF=$(ECO_FROZEN_SPEF) ECO_PATCH=$(ECO_BACKEND_DIR)/patch.tsv
ECO_LAYOUT_INPUTS = flow/eco_layout.tcl flow/eco_settings.tcl $(BACKEND_COMMON) constraints/ipf_flow.sdc $(ECO_BACKEND_DIR)/patch.tsv \
  $(ECO_FROZEN_DB) $(ECO_FROZEN_SPEF)

.PHONY: eco-patch eco-layout eco-count eco-count-case eco-equiv eco-scan-shift

eco-patch: $(ECO_BACKEND_DIR)/patch.tsv
eco-layout: $(addprefix $(ECO_BACKEND_DIR)/final.,odb def v spef gds)

# PATCH
# Registers and changed endpoints of the patched synthesis, with the gates
# to copy, matched against the netlist written from the closed database.
# The patch imports modules that python-modules installs; its fragment is read
# after this one, so the prerequisite is expanded in the second phase.
$(ECO_BACKEND_DIR)/patch.key: $(ECO_SYNTH_DIR)/ipf.v FORCE
	$(call update_key,echo $(ECO_MACROS) $(ECO_SCAN_TWINS) $(ECO_REWIRES); echo $(PY_PACKAGES); \
	  sha256sum scripts/eco_patch.py scripts/netlist.py \
	  $(ECO_FROZEN_NETLIST) $(ECO_SYNTH_DIR)/ipf.v $(ECO_SYNTH_DIR)/libraries.txt)

$(ECO_BACKEND_DIR)/patch.tsv: $(ECO_BACKEND_DIR)/patch.key | $$(PY_MODULES)
	$(PY_ENV) $(PYTHON) scripts/eco_patch.py $(ECO_FROZEN_NETLIST) $(ECO_SYNTH_DIR)/ipf.v \
	  --libraries $(ECO_SYNTH_DIR)/libraries.txt $(addprefix --macro ,$(ECO_MACROS)) \
	  $(addprefix --scan-twin ,$(ECO_SCAN_TWINS)) $(addprefix --rewire ,$(ECO_REWIRES)) --skip-port 'scan_out\[\d+\]' \
	  --out $@.new --report $(ECO_BACKEND_DIR)/patch_report.txt || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# LAYOUT
$(ECO_BACKEND_DIR)/final.key: $(ECO_LAYOUT_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ $(firstword $(PNR)) -version 2>&1 | head -1; sha256sum $(ECO_LAYOUT_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco layout: inputs changed"; fi

$(ECO_BACKEND_DIR)/final.odb: $(ECO_BACKEND_DIR)/final.key
	@echo "eco layout: flow/eco_layout.tcl on $(THREADS) threads"
	@$(ECO_ENV) /usr/bin/time -f "wall_s %e peak_kb %M" -o $(ECO_BACKEND_DIR)/final.time \
	  $(PNR) flow/eco_layout.tcl > $(ECO_BACKEND_DIR)/final.log 2>&1 \
	  || { tail -30 $(ECO_BACKEND_DIR)/final.log; rm -f $@; exit 1; }
	@if grep -i "not found" $(ECO_BACKEND_DIR)/final.log; then echo "eco layout: a constraint matches nothing"; rm -f $@; exit 1; fi
	@echo "eco layout: $$(cat $(ECO_BACKEND_DIR)/final.time)"

$(ECO_BACKEND_DIR)/final.def $(ECO_BACKEND_DIR)/final.v $(ECO_BACKEND_DIR)/final.spef: $(ECO_BACKEND_DIR)/final.odb ; @:

$(ECO_BACKEND_DIR)/final.gds: $(ECO_BACKEND_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KIT)/KLayout/asap7.lyt --top ipf --out $@ \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(ECO_BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BACKEND_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_BACKEND_DIR)/gds.log

# CHANGE COUNT
# Instances added, removed, resized or moved against the frozen final DEF,
# with macros, pins and outline held as they were.
eco-count: $(ECO_BACKEND_DIR)/final.def
	@mkdir -p $(ECO_BACKEND_DIR)/reports
	python3 scripts/eco_count.py $(ECO_FROZEN_DEF) $< --limit-pct $(ECO_LIMIT_PCT) $(addprefix --macro ,$(ECO_MACROS)) \
	  > $(ECO_BACKEND_DIR)/reports/eco_count.txt; status=$$?; \
	  grep -v "^\(added\|removed\|resized\|moved\) [^0-9]" $(ECO_BACKEND_DIR)/reports/eco_count.txt; exit $$status

# FROZEN EXCEPTIONS
# The frozen table of the ECO level lists the start cells that the change
# removes or places elsewhere. eco-except writes the list into the
# configuration, to be committed with the layout that it describes, and
# eco-except-check fails when the committed list is not the layout's.
.PHONY: eco-except eco-except-check eco-except-case

eco-except: eco-count
	python3 scripts/eco_frozen_except.py $(ECO_BACKEND_DIR)/reports/eco_count.txt signoff/ipf_eco.toml

eco-except-check: eco-count
	python3 scripts/eco_frozen_except.py $(ECO_BACKEND_DIR)/reports/eco_count.txt signoff/ipf_eco.toml --check

# The check must refuse a configuration whose list misses a removed cell.
eco-except-case:
	@mkdir -p $(ECO_BACKEND_DIR)/cases
	python3 scripts/eco_frozen_except.py tests/cases/eco_except_count.txt tests/cases/eco_except_stale.toml --check \
	  > $(ECO_BACKEND_DIR)/cases/eco_except_stale.txt; test $$? -eq 1
	@grep "^FAIL" $(ECO_BACKEND_DIR)/cases/eco_except_stale.txt

# The count must refuse a change with a moved macro and pin, another
# outline and more than the limit of changed cells.
eco-count-case:
	@mkdir -p $(ECO_BACKEND_DIR)/cases
	python3 scripts/eco_count.py tests/cases/eco_count_frozen.def tests/cases/eco_count_bad.def \
	  --limit-pct $(ECO_LIMIT_PCT) $(addprefix --macro ,$(ECO_MACROS)) > $(ECO_BACKEND_DIR)/cases/eco_count_bad.txt; test $$? -eq 1
	@grep "^FAIL" $(ECO_BACKEND_DIR)/cases/eco_count_bad.txt

# EQUIVALENCE
# The netlist written from the changed database against the patched RTL,
# with the patched synthesis's stages as hints.
ECO_BACKEND_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_EQUIV_DIR = $(ECO_BACKEND_DIR)/equiv

eco-equiv: $(ECO_EQUIV_DIR)/pass

$(ECO_EQUIV_DIR)/inputs.key: $(ECO_BACKEND_DIR)/final.v $(ECO_SYNTH_DIR)/ipf.v FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)' '$(EQUIV)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(ECO_BACKEND_DIR)/final.v $(ECO_SYNTH_DIR)/ipf.v $(ECO_DESIGN) $(ECO_BACKEND_RTL) \
	  tools/equiv.sh scripts/drop_ports.py)

$(ECO_EQUIV_DIR)/pass: $(ECO_EQUIV_DIR)/inputs.key
	@rm -f $@
	@test -n "$(ECO_BACKEND_RTL)" || { echo "eco-equiv: no patched design file $(ECO_DESIGN)"; exit 1; }
	SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tools/equiv.sh work=$(ECO_EQUIV_DIR) netlist=$(ECO_BACKEND_DIR)/final.v \
	  synth=$(ECO_SYNTH_DIR) waves=$(NUM_WAVES) threads=$(SYNTH_THREADS) $(ECO_BACKEND_RTL)
	cp $(ECO_EQUIV_DIR)/verdict.txt $@

# SCAN
# The chains of the changed netlist against the table that the layout
# script traced from it.
eco-scan-shift: $(ECO_BACKEND_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BACKEND_DIR)/final.v \
	  SCAN_TABLE=$(ECO_BACKEND_DIR)/reports/scan_chains.tsv

# HAND-OFF VIEWS OF THE CHANGED BLOCK
# The same scripts as the frozen block's views, on the changed database.
ECO_VIEWS_DIR := $(ECO_BACKEND_DIR)/views
ECO_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS_DIR)/ipf_$(corner).lib) $(ECO_VIEWS_DIR)/ipf.lef
ECO_VIEW_ENV = PNR_DIR=$(ECO_BACKEND_DIR) PNR_HOOKS=$(PNR_HOOKS)

.PHONY: eco-views
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS_DIR)/ipf_%.lib: $(ECO_BACKEND_DIR)/final.odb flow/views_timing.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) VIEW_CORNER=$* $(PNR) flow/views_timing.tcl > $(ECO_VIEWS_DIR)/timing_$*.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS_DIR)/timing_$*.log; rm -f $@; exit 1; }

$(ECO_VIEWS_DIR)/ipf.lef: $(ECO_BACKEND_DIR)/final.odb flow/views.tcl $(BACKEND_COMMON)
	@mkdir -p $(@D)
	$(ECO_VIEW_ENV) $(PNR) flow/views.tcl > $(ECO_VIEWS_DIR)/views.log 2>&1 \
	  || { tail -20 $(ECO_VIEWS_DIR)/views.log; rm -f $@; exit 1; }

# The floorplan check on the changed block: pins, notch, macros and chains.
.PHONY: eco-check-floorplan
eco-check-floorplan: $(ECO_BACKEND_DIR)/final.def
	@mkdir -p $(ECO_BACKEND_DIR)/reports
	CHECK_DEF=$< CHECK_REPORT=$(ECO_BACKEND_DIR)/reports/check_floorplan.txt $(CHECK_FLOORPLAN)

# PICTURE
# The routed ECO version, drawn as the frozen block's picture is.
.PHONY: eco-picture

eco-picture: runs/ipf_eco_routed.png

runs/ipf_eco_routed.png: $(ECO_BACKEND_DIR)/final.def scripts/routed_picture.tcl
	PICTURE_DEF=$< PICTURE_OUT=$@ PICTURE_WIDTH=480 $(ROUTED_PICTURE) > $(ECO_BACKEND_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_BACKEND_DIR)/picture.log; exit 1; }
