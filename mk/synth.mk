# SYNTHESIS AND EQUIVALENCE
# Each stage keeps a key file with the hashes of its inputs and runs again
# only when that key changes, whatever the file dates say.

NUM_WAVES ?= 32
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_THREADS = $(or $(THREADS),4)
MAX_SLVT_PCT := 25

# NETLIST names the netlist that cells and equiv judge, the synthesized one by default.
NETLIST ?= $(SYNTH_DIR)/ipf.v
NETLIST_NAME = $(subst /,_,$(basename $(patsubst $(BUILD)/%,%,$(NETLIST))))

# RTL files and include folders, from the design description
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))[sys.argv[1]]))' $(1))
SYNTH_RTL := $(if $(wildcard design.json),$(call design_list,files))
SYNTH_INC := $(if $(wildcard design.json),$(call design_list,inc))
SYNTH_SOURCES = design.json $(SYNTH_RTL) $(wildcard $(addsuffix /*,$(SYNTH_INC)))
SYNTH_WORDS = waves=$(NUM_WAVES) threads=$(SYNTH_THREADS) $(addprefix inc=,$(SYNTH_INC)) $(SYNTH_RTL)

# Rewrites the key file of the target only when its content differs.
define update_key
@mkdir -p $(@D)
@{ $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

.PHONY: synth cells cells-case equiv FORCE
FORCE:

# SYNTHESIS RUN

synth: cells

$(SYNTH_DIR)/inputs.key: FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(SYNTH_SOURCES) tools/synth.sh tools/synth.tcl constraints/ipf_func.sdc constraints/ipf_common.sdc)

$(SYNTH_DIR)/ipf.v: $(SYNTH_DIR)/inputs.key
	@rm -f $@
	SYNTH='$(SYNTH)' tools/synth.sh out=$(SYNTH_DIR) $(SYNTH_WORDS)
	@cp $< $(SYNTH_DIR)/reports/inputs.key

# CELL COUNT AND VT MIX

cells: $(NETLIST)
	@mkdir -p $(SYNTH_DIR)/reports
	python3 scripts/vt_mix.py $(NETLIST) --max-slvt-pct $(MAX_SLVT_PCT) > $(SYNTH_DIR)/reports/vt_mix_$(NETLIST_NAME).txt \
	  || { cat $(SYNTH_DIR)/reports/vt_mix_$(NETLIST_NAME).txt; exit 1; }
	@cat $(SYNTH_DIR)/reports/vt_mix_$(NETLIST_NAME).txt

# The check must refuse a netlist with too many SLVT cells.
cells-case:
	python3 scripts/vt_mix.py tests/cases/vt_mix_over.v --max-slvt-pct $(MAX_SLVT_PCT); test $$? -eq 1

# EQUIVALENCE
# A netlist with scan flops is proved in functional mode, without the scan outputs.

EQUIV_DIR = $(SYNTH_DIR)/equiv/$(NETLIST_NAME)

equiv: $(EQUIV_DIR)/pass

$(EQUIV_DIR)/inputs.key: $(SYNTH_DIR)/ipf.v FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)' '$(EQUIV)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(NETLIST) $(SYNTH_DIR)/ipf.v $(SYNTH_SOURCES) tools/equiv.sh scripts/drop_ports.py)

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.key
	@rm -f $@
	SYNTH='$(SYNTH)' EQUIV='$(EQUIV)' tools/equiv.sh work=$(EQUIV_DIR) netlist=$(NETLIST) synth=$(SYNTH_DIR) $(SYNTH_WORDS)
	cp $(EQUIV_DIR)/verdict.txt $@
