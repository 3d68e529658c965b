# POWER GRID CHECKS
# The grid stage alone under the sign-off command's drc, and our own static
# drop estimate of the grid on a placed block.

GRID_DIR ?= $(BUILD)/grid
GRID_LAYOUT := $(GRID_DIR)/layout

.PHONY: grid-drc ir-estimate ir-shares ir-estimate-case

grid-drc: $(PNR_DIR)/pdn.odb flow/grid_layout.tcl flow/gds.py
	@mkdir -p $(GRID_LAYOUT)
	PNR_DIR=$(PNR_DIR) GRID_LAYOUT=$(GRID_LAYOUT) $(PNR) flow/grid_layout.tcl > $(GRID_DIR)/grid_layout.log 2>&1 \
	  || { tail -20 $(GRID_DIR)/grid_layout.log; exit 1; }
	$(PYTHON_EXE) flow/gds.py --def $(GRID_LAYOUT)/final.def --tech $(KIT)/KLayout/asap7.lyt --top ipf \
	  --out $(GRID_LAYOUT)/final.gds $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  > $(GRID_DIR)/gds.log 2>&1 || { tail -20 $(GRID_DIR)/gds.log; exit 1; }
	signoff run signoff/ipf.toml --only drc -j $(THREADS) $(if $(SEED),--seed $(SEED)) \
	  -D layout=$(GRID_LAYOUT) --out $(GRID_DIR)/drc$(SEED)

# STATIC DROP ESTIMATE
# IR_DB is a placed block, whose grid is rebuilt from this tree unless
# IR_KEEP_GRID=1 keeps its own. IR_POWER is the sign-off power run's table of
# instance powers. IR_IDEAL names layers whose resistance is cut a thousandfold,
# and IR_FEED=mesh feeds every M9 strap instead of the bumps.
IR_DB ?= $(PNR_DIR)/place.odb
IR_POWER ?= $(BUILD)/signoff/ipf/power/instances.tsv
IR_OUT ?= $(GRID_DIR)/ir
IR_NETS := VDD VSS
IR_ENV = PNR_DIR=$(PNR_DIR) IR_DB=$(IR_DB) IR_POWER=$(IR_POWER) \
  $(if $(IR_KEEP_GRID),IR_KEEP_GRID=1) $(if $(IR_FEED),IR_FEED=$(IR_FEED)) $(if $(IR_IDEAL),IR_IDEAL="$(IR_IDEAL)") $(if $(IR_TRACK),IR_TRACK="$(IR_TRACK)")

ir-estimate: flow/ir_estimate.tcl flow/grid.tcl
	@test -f $(IR_DB) -a -f $(IR_POWER) || { echo "ir-estimate: $(IR_DB) or $(IR_POWER) is missing"; exit 1; }
	@mkdir -p $(IR_OUT)
	@for net in $(IR_NETS); do \
	  $(IR_ENV) IR_NET=$$net IR_OUT=$(IR_OUT) $(PNR) flow/ir_estimate.tcl > $(IR_OUT)/$$net.log 2>&1 \
	    || { tail -20 $(IR_OUT)/$$net.log; exit 1; }; \
	  grep "worst macro" $(IR_OUT)/$$net.log; \
	done

# Shares of the drop at the base run's worst macro and worst cell of each
# net. Each later step feeds every M9 strap (feed) or makes one more group of
# layers nearly ideal, from the mesh down, and what a step removes from the
# drop is that group's share; what the last step leaves is the rails' share.
IR_STEPS := base feed mesh stacks straps macro_vias
IR_IDEAL_mesh := M8 M9 V8
IR_IDEAL_stacks := $(IR_IDEAL_mesh) V5 V6 V7
IR_IDEAL_straps := $(IR_IDEAL_stacks) M5 M6 M7
IR_IDEAL_macro_vias := $(IR_IDEAL_straps) V4

ir-shares: flow/ir_estimate.tcl flow/grid.tcl
	@$(MAKE) --no-print-directory ir-estimate IR_OUT=$(IR_OUT)/base > /dev/null
	@track="$$(awk -F'\t' 'FNR > 1 && $$2 ~ /^worst/ {print $$4}' $(IR_OUT)/base/*.summary.tsv | sort -u | tr '\n' ' ')"; \
	for step in $(IR_STEPS); do \
	  case $$step in \
	    mesh) ideal="$(IR_IDEAL_mesh)";; stacks) ideal="$(IR_IDEAL_stacks)";; \
	    straps) ideal="$(IR_IDEAL_straps)";; macro_vias) ideal="$(IR_IDEAL_macro_vias)";; *) ideal="";; \
	  esac; \
	  feed=$$( [ $$step = feed ] && echo mesh ); \
	  $(MAKE) --no-print-directory ir-estimate IR_OUT=$(IR_OUT)/$$step IR_FEED=$$feed IR_IDEAL="$$ideal" \
	    IR_TRACK="$$track" > /dev/null || exit 1; \
	done; \
	{ printf "net\tinstance"; for step in $(IR_STEPS); do printf "\t%s" $$step; done; echo; \
	  for net in $(IR_NETS); do for inst in $$track; do printf "%s\t%s" $$net $$inst; \
	    for step in $(IR_STEPS); do \
	      awk -F'\t' -v inst=$$inst '$$2 == "tracked" && $$4 == inst {printf "\t%s", $$3}' $(IR_OUT)/$$step/$$net.summary.tsv; \
	    done; echo; done; done; } | tee $(IR_OUT)/shares.tsv

# The estimate must refuse a power table of another netlist, whose power
# would mostly fall on instances that the block lacks.
ir-estimate-case:
	@mkdir -p $(GRID_DIR)/cases
	$(MAKE) --no-print-directory ir-estimate IR_POWER=tests/cases/ir_power_foreign.tsv IR_NETS=VDD \
	  IR_OUT=$(GRID_DIR)/cases/ir > $(GRID_DIR)/cases/ir.log 2>&1; test $$? -ne 0
	@grep "over a fifth" $(GRID_DIR)/cases/ir/VDD.log
