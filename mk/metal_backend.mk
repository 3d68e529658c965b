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
METAL_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef

.PHONY: metal-layout metal-plan

metal-plan: $(METAL_BACKEND_DIR)/plan.tsv
metal-layout: $(addprefix $(METAL_BACKEND_DIR)/final.,odb def v spef gds)

# PLAN
# Entry registers and the nets that compute the write and read selects.
$(METAL_BACKEND_DIR)/plan.key: FORCE
	$(call update_key,sha256sum scripts/metal_patch.py scripts/netlist.py $(METAL_BASE_DIR)/final.v $(METAL_LIBERTY))

$(METAL_BACKEND_DIR)/plan.tsv: $(METAL_BACKEND_DIR)/plan.key
	python3 scripts/metal_patch.py $(METAL_BASE_DIR)/final.v $(addprefix --liberty ,$(shell cat $(METAL_LIBERTY))) \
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
	    $(addprefix --lef ,$(METAL_LEFS)) --out $(METAL_BACKEND_DIR)/held.def || exit 1; \
	  if $(METAL_ENV) METAL_HELD_DEF=$(METAL_BACKEND_DIR)/held.def METAL_CELLS=$(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	    /usr/bin/time -f "wall_s %e peak_kb %M" \
	    -o $(METAL_BACKEND_DIR)/route.time $(PNR) flow/metal_route.tcl > $(METAL_BACKEND_DIR)/route.log 2>&1; then \
	    grep "router markers" $(METAL_BACKEND_DIR)/route.log; cat $(METAL_BACKEND_DIR)/route.time; exit 0; fi; \
	  shut=$$( { sed -n 's|.*No access point for \([^/ ]*\)/.*|\1|p' $(METAL_BACKEND_DIR)/route.log | head -1; \
	    sed -n 's|^pass over: ||p' $(METAL_BACKEND_DIR)/route.log; } ); \
	  if [ -z "$$shut" ]; then tail -30 $(METAL_BACKEND_DIR)/route.log; exit 1; fi; \
	  for name in $$shut; do echo "metal: passed over: $$name"; echo $$name >> $(METAL_BACKEND_DIR)/unreachable.txt; done; \
	done; echo "metal: no routable set of spares in $(METAL_ATTEMPTS) attempts"; exit 1

$(METAL_BACKEND_DIR)/patch.def $(METAL_BACKEND_DIR)/reports/metal_nets.txt $(METAL_BACKEND_DIR)/reports/metal_cells.tsv: \
  $(METAL_BACKEND_DIR)/routed.def

$(METAL_BACKEND_DIR)/spliced.def: $(METAL_BACKEND_DIR)/routed.def
	python3 scripts/metal_def.py splice $(METAL_BACKEND_DIR)/patch.def --routed $< \
	  --nets $(METAL_BACKEND_DIR)/reports/metal_nets.txt --out $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# EXTRACTED DATABASE AND REPORTS
$(METAL_BACKEND_DIR)/final.key: $(METAL_BACKEND_DIR)/spliced.def FORCE
	$(call update_key,$(firstword $(PNR)) -version 2>&1 | head -1; \
	  sha256sum flow/metal_final.tcl $(BACKEND_COMMON) $(METAL_TCL) $< $(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	  $(METAL_BACKEND_DIR)/plan.tsv)

$(METAL_BACKEND_DIR)/final.odb: $(METAL_BACKEND_DIR)/final.key
	@echo "metal final: flow/metal_final.tcl"
	@$(METAL_ENV) METAL_SPLICED_DEF=$(METAL_BACKEND_DIR)/spliced.def METAL_CELLS=$(METAL_BACKEND_DIR)/reports/metal_cells.tsv \
	  METAL_PLAN=$(METAL_BACKEND_DIR)/plan.tsv $(PNR) flow/metal_final.tcl > $(METAL_BACKEND_DIR)/final.log 2>&1 \
	  || { tail -30 $(METAL_BACKEND_DIR)/final.log; rm -f $@; exit 1; }
	@if grep -i "not found" $(METAL_BACKEND_DIR)/final.log; then echo "metal final: a constraint matches nothing"; rm -f $@; exit 1; fi
	@cat $(METAL_BACKEND_DIR)/reports/metal_paths.txt

$(METAL_BACKEND_DIR)/final.def $(METAL_BACKEND_DIR)/final.v $(METAL_BACKEND_DIR)/final.spef: $(METAL_BACKEND_DIR)/final.odb

$(METAL_BACKEND_DIR)/final.gds: $(METAL_BACKEND_DIR)/final.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $< --tech $(KIT)/KLayout/asap7.lyt --top ipf --out $@ \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) > $(METAL_BACKEND_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_BACKEND_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(METAL_BACKEND_DIR)/gds.log
