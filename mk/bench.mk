# TESTBENCH
# Every run under Verilator, built as the sign-off bench check builds it,
# and under the simulator in four states. A run passes when its last line
# is BENCH PASS; Verilator's closing report is not counted.

include tools/sim.mk

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := ipf_tb
BENCH_TB := tb/ipf_model.sv tb/ipf_tb.sv
BENCH_RTL = $(sort $(wildcard models/*.v)) $(sort $(wildcard rtl/*.v))
BENCH_PERIOD := 1.0416
BENCH_RUNS := workload reset merge redirect ort scan regs invalidate stall random-1 random-2 protocol
BENCH_STARTS := 1 2 3
BENCH_BUG := tests/cases/bench_bug_line_cancel.patch

# last line other than the report, and no failure anywhere
define bench_verdict
grep -v '^- ' $(1) | grep -v '^[[:space:]]*$$' | tail -1 | grep -qx 'BENCH PASS' \
  && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $(1)
endef

.PHONY: sim sim-verilator sim-4state sim-random sim-bug

sim: sim-verilator sim-4state

# VERILATOR
BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_BIN): $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(@D)
	verilator --binary --timing -j 2 --threads 1 -Wno-fatal --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module $(BENCH_TOP) -Mdir $(@D) $(BENCH_RTL) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

sim-verilator: $(BENCH_BIN)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$run.log; \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
	  timeout 60 $(BENCH_BIN) +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  verilator $$run"; \
	  else echo "FAIL  verilator $$run ($$log)"; failed=1; fi; \
	done; \
	echo "verilator runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
	exit $$failed

# FOUR-STATE
$(BENCH_DIR)/files.f: $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(@D)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $@

sim-4state: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/4state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/4state/$$run.log; \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
	  timeout 300 $(call SIM_RUN,$<,$(BENCH_TOP)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  4-state $$run"; \
	  else echo "FAIL  4-state $$run ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# RESET FROM A RANDOM START
sim-random: $(BENCH_DIR)/files.f
	@mkdir -p $(BENCH_DIR)/random-start
	@failed=0; \
	for start in $(BENCH_STARTS); do \
	  log=$(BENCH_DIR)/random-start/reset-$$start.log; \
	  timeout 300 $(call SIM_RUN,$<,$(BENCH_TOP)) $(call SIM_RANDOM_START,$$start,ipf) \
	    +test=reset +seed=$$start +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  random start $$start"; \
	  else echo "FAIL  random start $$start ($$log)"; failed=1; fi; \
	done; \
	exit $$failed

# DELIBERATE BUG
# The patch breaks a copy of the RTL; the target passes only when the bench
# fails on that copy. The late change's kept case (eco-sim-bug) runs with it.
sim-bug: $(BENCH_BUG)
	@rm -rf $(BENCH_DIR)/bug && mkdir -p $(BENCH_DIR)/bug
	@cp -r rtl models $(BENCH_DIR)/bug/
	@patch -s -d $(BENCH_DIR)/bug -p1 < $(BENCH_BUG)
	@printf '%s\n' $(patsubst %,$(BENCH_DIR)/bug/%,$(BENCH_RTL)) $(BENCH_TB) > $(BENCH_DIR)/bug/files.f
	@caught=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/bug/$$run.log; \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}";; *) args="+test=$$run";; esac; \
	  timeout 300 $(call SIM_RUN,$(BENCH_DIR)/bug/files.f,$(BENCH_TOP)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  if $(call bench_verdict,$$log); then echo "pass  $$run (bug not seen)"; \
	  else echo "fail  $$run: $$(grep -m1 ERROR $$log)"; caught=1; fi; \
	done; \
	test $$caught = 1 || { echo "the bench passed on the broken copy"; exit 1; }
	@$(MAKE) --no-print-directory eco-sim-bug
