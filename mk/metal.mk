# METAL LEVEL
# RETURN_PREDICT_OFF is kept as patches laid over the ECO patches, in a copy
# of its own. The ECO copy in build/eco/src is never read here, because
# eco-src removes and rebuilds it.

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/metal_rtl.patch eco/metal_tb.patch
METAL_DESIGN := $(METAL_SRC)/design.json
METAL_SYNTH_DIR := $(METAL_DIR)/synth

.PHONY: metal-src metal-synth metal-sim-4state metal-sim-bug

metal-src: $(METAL_DESIGN)

# PATCHED COPY
$(METAL_DIR)/src.key: FORCE
	$(call update_key,sha256sum mk/metal.mk scripts/eco_design.py $(METAL_PATCHES) $(ECO_FROZEN))

$(METAL_DESIGN): $(METAL_DIR)/src.key
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl tb models design.json $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch \
	    || { echo "metal: $$patch does not apply"; rm -rf $(METAL_SRC); exit 1; }; \
	done
	python3 scripts/eco_design.py design.json $(METAL_SRC) --out $@
	@echo "metal: patched copy in $(METAL_SRC)"

# SYNTHESIS
# The ECO version's settings and budgets, at 960 MHz.
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_SYNTH_WORDS = waves=$(NUM_WAVES) threads=$(SYNTH_THREADS) sdc=$(ECO_SYNTH_SDC) $(METAL_RTL)

metal-synth: $(METAL_SYNTH_DIR)/ipf.v

$(METAL_SYNTH_DIR)/inputs.key: $(METAL_DESIGN) FORCE
	$(call update_key,tools/versions.sh '$(SYNTH)'; echo NUM_WAVES=$(NUM_WAVES); \
	  sha256sum $(METAL_DESIGN) $(METAL_RTL) tools/synth.sh tools/synth.tcl constraints/ipf_func.sdc constraints/ipf_common.sdc $(ECO_SYNTH_SDC))

$(METAL_SYNTH_DIR)/ipf.v: $(METAL_SYNTH_DIR)/inputs.key
	@rm -f $@
	SYNTH='$(SYNTH)' tools/synth.sh out=$(METAL_SYNTH_DIR) $(METAL_SYNTH_WORDS)
	@cp $< $(METAL_SYNTH_DIR)/reports/inputs.key

# FOUR-STATE RUNS
# The change's own runs first, then every released run with the bit at 0.
METAL_SIM_DIR := $(METAL_DIR)/4state
METAL_RUNS ?= return_off return_off_regs $(BENCH_RUNS) parity

$(METAL_SIM_DIR)/files.f: $(METAL_DESIGN)
	@mkdir -p $(@D)
	@printf '%s\n' $(sort $(wildcard $(METAL_SRC)/models/*.v)) \
	  $(shell python3 -c 'import json; d = json.load(open("$(METAL_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') > $@

metal-sim-4state: $(METAL_SIM_DIR)/files.f
	@failed=0; \
	for run in $(METAL_RUNS); do \
	  log=$(METAL_SIM_DIR)/$$run.log; \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
	  timeout 600 $(call SIM_RUN,$<,$(BENCH_TOP)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  4-state $$run"; \
	  else echo "FAIL  4-state $$run ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# BROKEN COPIES
# Each case breaks the new logic in a copy of the patched RTL, and must make
# one of the change's runs end in BENCH FAIL. A copy that does not build or
# run is no catch, and the target fails if any case goes uncaught.
METAL_BUGS := $(sort $(wildcard tests/cases/metal_bug_*.patch))
METAL_BUG_DIR := $(METAL_DIR)/bug
METAL_BUG_RUNS := return_off_regs return_off

metal-sim-bug: $(METAL_DESIGN) $(METAL_BUGS)
	@test -n "$(METAL_BUGS)" || { echo "metal-sim-bug: no cases under tests/cases"; exit 1; }
	@missed=0; \
	for bug in $(METAL_BUGS); do \
	  name=$$(basename $$bug .patch); \
	  copy=$(METAL_BUG_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy; \
	  cp -r $(METAL_SRC)/rtl $(METAL_SRC)/models $(METAL_SRC)/tb $$copy/; \
	  if ! patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$copy < $$bug; then \
	    echo "FAIL  $$name: does not apply"; missed=1; continue; \
	  fi; \
	  ls $$copy/models/*.v > $$copy/files.f; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(sys.argv[2] + f[len(sys.argv[3]):] for f in d["files"] + d["bench"]["files"]))' \
	    $(METAL_DESIGN) $$copy $(METAL_SRC) >> $$copy/files.f; \
	  caught=0; \
	  for run in $(METAL_BUG_RUNS); do \
	    log=$$copy/$$run.log; \
	    timeout 600 $(call SIM_RUN,$$copy/files.f,$(BENCH_TOP)) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    if grep -q 'BENCH FAIL' $$log; then echo "fail  $$name in $$run: $$(grep -m1 ERROR $$log)"; caught=1; break; fi; \
	    echo "      $$name not caught by $$run"; \
	  done; \
	  test $$caught = 1 || { echo "FAIL  $$name: no run failed"; missed=1; }; \
	done; \
	exit $$missed
