# LATE CHANGE
# The stack parity change is kept as patches on the frozen RTL and bench.
# The patched copy has its own design file, synthesis and sign-off level,
# and the frozen sources still build the frozen database.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FROZEN = design.json $(sort $(wildcard rtl/*.v tb/*.sv models/*.v))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-src eco-synth

eco-src: $(ECO_DESIGN)

# PATCHED COPY
# Patches must apply exactly, without fuzz or offsets beyond what patch
# takes for granted, and a failed hunk removes the whole copy.
$(ECO_DIR)/src.key: FORCE
	$(call update_key,sha256sum mk/eco.mk scripts/eco_design.py $(ECO_PATCHES) $(ECO_FROZEN))

$(ECO_DESIGN): $(ECO_DIR)/src.key
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb models design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) --out $@
	@echo "eco: patched copy in $(ECO_SRC)"

# SYNTHESIS OF THE PATCHED COPY
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_SYNTH_SDC := eco/synth.sdc
ECO_SYNTH_WORDS = waves=$(NUM_WAVES) threads=$(SYNTH_THREADS) sdc=$(ECO_SYNTH_SDC) $(ECO_RTL)

eco-synth: $(ECO_SYNTH_DIR)/ipf.v

$(ECO_SYNTH_DIR)/inputs.key: $(ECO_DESIGN) FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(ECO_DESIGN) $(ECO_RTL) tools/synth.sh tools/synth.tcl constraints/ipf_func.sdc constraints/ipf_common.sdc $(ECO_SYNTH_SDC))

$(ECO_SYNTH_DIR)/ipf.v: $(ECO_SYNTH_DIR)/inputs.key
	@rm -f $@
	SYNTH='$(SYNTH)' tools/synth.sh out=$(ECO_SYNTH_DIR) $(ECO_SYNTH_WORDS)
	@cp $< $(ECO_SYNTH_DIR)/reports/inputs.key

# PARITY ENDS
# Setup of the parity ends on the netlist, with the clock arrivals of the layout trial.
.PHONY: eco-parity-paths

eco-parity-paths: $(ECO_SYNTH_DIR)/reports/parity_paths.txt

$(ECO_SYNTH_DIR)/reports/parity_paths.txt: $(ECO_SYNTH_DIR)/ipf.v scripts/eco_parity_paths.tcl constraints/ipf_func.sdc constraints/ipf_common.sdc
	ECO_SYNTH_DIR=$(ECO_SYNTH_DIR) sta -no_splash -exit scripts/eco_parity_paths.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }
	grep -v '^Warning' $@.log > $@

# FOUR-STATE RUNS OF THE PATCHED COPY
# The patched bench under the simulator, as sim-4state runs the frozen one.
ECO_SIM_DIR := $(ECO_DIR)/4state
ECO_RUNS ?= $(BENCH_RUNS)

.PHONY: eco-sim-4state

$(ECO_SIM_DIR)/files.f: $(ECO_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(sort $(wildcard $(ECO_SRC)/models/*.v)) \
	  $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') > $@

eco-sim-4state: $(ECO_SIM_DIR)/files.f
	@failed=0; \
	for run in $(ECO_RUNS); do \
	  log=$(ECO_SIM_DIR)/$$run.log; \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
	  timeout 600 $(call SIM_RUN,$<,$(BENCH_TOP)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  4-state $$run"; \
	  else echo "FAIL  4-state $$run ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# DELIBERATE BUG IN THE PATCHED COPY
# The bad-input step of the bench for the late change: the patch forces the
# refill check off in a copy of the patched RTL, and the target passes only
# when the parity run of the patched bench ends in BENCH FAIL on that copy;
# a copy that does not build or run is no catch.
ECO_BUG := tests/cases/eco_bug_refill_check.patch
ECO_BUG_DIR := $(ECO_DIR)/bug
ECO_BUG_RUNS := parity

.PHONY: eco-sim-bug

eco-sim-bug: $(ECO_DESIGN) $(ECO_BUG)
	@rm -rf $(ECO_BUG_DIR) && mkdir -p $(ECO_BUG_DIR)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/models $(ECO_SRC)/tb $(ECO_BUG_DIR)/
	@patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_BUG_DIR) < $(ECO_BUG) \
	  || { echo "eco-sim-bug: $(ECO_BUG) does not apply"; exit 1; }
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  print("\n".join(sys.argv[2] + f[len(sys.argv[3]):] for f in d["files"] + d["bench"]["files"]))' \
	  $(ECO_DESIGN) $(ECO_BUG_DIR) $(ECO_SRC) > $(ECO_BUG_DIR)/files.f
	@ls $(ECO_BUG_DIR)/models/*.v >> $(ECO_BUG_DIR)/files.f
	@caught=0; \
	for run in $(ECO_BUG_RUNS); do \
	  log=$(ECO_BUG_DIR)/$$run.log; \
	  timeout 600 $(call SIM_RUN,$(ECO_BUG_DIR)/files.f,$(BENCH_TOP)) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then echo "fail  $$run: $$(grep -m1 ERROR $$log)"; caught=1; \
	  else echo "no catch in $$run ($$log)"; fi; \
	done; \
	test $$caught = 1 || { echo "the patched bench did not fail on the broken copy"; exit 1; }
