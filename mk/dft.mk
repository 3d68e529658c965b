# SCAN SHIFT AND FOUR-STATE RESET
# Both run netlists in the simulator with the kit's cell models. A run
# passes on exit 0 with its pass line and no error line; a missing input, a
# build error, a crash or the time-out fails it.

include tools/netlist_sim.mk

DFT_DIR := $(BUILD)/dft
DFT_CPUS ?= 12,13
DFT_TIMEOUT := 600
DFT_MODELS = $(sort $(wildcard models/*.v))
dft_name = $(subst /,_,$(basename $(patsubst $(BUILD)/%,%,$(1))))
given_netlist = $(filter command line environment,$(origin NETLIST))

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

# CELL MODELS
# The kit has RVT models only. Renamed copies serve the LVT and SLVT cells,
# and the project's own clock gate model stands in for the kit's ICGx1.
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_FILES = $(sort $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(KIT_CELL_MODELS)/empty.v)

$(DFT_DIR)/cells.v: mk/dft.mk
	@test $(words $(KIT_CELL_FILES)) -ge 6 || { echo "no cell models in $(KIT_CELL_MODELS)"; exit 1; }
	@mkdir -p $(@D)
	@for vt in L SL; do \
	  for file in $(KIT_CELL_FILES); do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	done | awk '/^module ICGx1_ASAP7_75t_L[ (]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' > $@.tmp
	@mv $@.tmp $@

# SCAN SHIFT
# NETLIST names a stitched netlist, the placed one by default. The netlist
# and the chain table are copied first, because the layout flow may rewrite
# them during a run.
SCAN_NETLIST = $(if $(given_netlist),$(NETLIST),$(PNR_DIR)/place.v)
SCAN_TABLE ?= $(PNR_DIR)/reports/scan_chains.tsv
SCAN_BAD_CHAIN := 5
SCAN_BAD_POSITION := 200

# netlist, chain table, run folder; the exit status is the simulation's
define scan_shift_run
test -f $(1) || { echo "scan-shift: no netlist $(1)"; exit 1; }; \
test -f $(2) || { echo "scan-shift: no chain table $(2)"; exit 1; }; \
rm -rf $(3) && mkdir -p $(3); \
cp $(1) $(3)/netlist.v && cp $(2) $(3)/scan_chains.tsv; \
(cd $(3) && sha256sum netlist.v scan_chains.tsv) > $(3)/inputs.txt; \
python3 scripts/scan_chains.py --netlist $(3)/netlist.v --table $(3)/scan_chains.tsv \
  --include $(3)/scan_chains.svh --report $(3)/trace.txt > $(3)/trace.log 2>&1; \
trace=$$?; \
if [ $$trace -gt 1 ]; then cat $(3)/trace.log; exit 1; fi; \
grep -v "agrees$$" $(3)/trace.txt | tail -n +4; \
printf '%s\n' $(DFT_MODELS) $(DFT_DIR)/cells.v $(3)/netlist.v +incdir+$(3) tb/scan_shift_tb.sv > $(3)/files.f; \
start=$$(date +%s); \
timeout $(DFT_TIMEOUT) taskset -c $(DFT_CPUS) $(call SIM_NETLIST_RUN,$(3)/files.f,scan_shift_tb) > $(3)/sim.log 2>&1; \
status=$$?; \
sed -n '/^chain  length/,/^SCAN SHIFT/p' $(3)/sim.log; \
grep -m 8 '^ERROR' $(3)/sim.log; \
echo "simulation took $$(( $$(date +%s) - start )) s, log $(3)/sim.log"; \
test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(3)/sim.log && ! grep -q '^ERROR' $(3)/sim.log && test $$trace -eq 0
endef

scan-shift: $(DFT_DIR)/cells.v
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_TABLE),$(DFT_DIR)/scan_shift/$(call dft_name,$(SCAN_NETLIST))) \
	  && echo "scan-shift: PASS on $(SCAN_NETLIST)" || { echo "scan-shift: FAIL on $(SCAN_NETLIST)"; exit 1; }

# The check must fail on a copy with two flops of one chain swapped and on
# one with a chain cut, each made from the stitched netlist.
scan-shift-bad: $(DFT_DIR)/cells.v
	@failed=0; \
	for mode in swap cut; do \
	  case=$(DFT_DIR)/cases/scan_$$mode; \
	  mkdir -p $$case; \
	  python3 tests/cases/scan_break.py $(SCAN_NETLIST) $(SCAN_TABLE) $$case/broken.v --mode $$mode \
	    --chain $(SCAN_BAD_CHAIN) --position $(SCAN_BAD_POSITION) || exit 1; \
	  ( $(call scan_shift_run,$$case/broken.v,$(SCAN_TABLE),$$case/run) ) > $$case/check.log 2>&1; \
	  if grep -qx 'SCAN SHIFT FAIL' $$case/run/sim.log; then \
	    echo "scan-shift fails on the $$mode case: $$(grep -m 1 '^ERROR' $$case/run/sim.log)"; \
	  else \
	    echo "scan-shift did not fail on the $$mode case ($$case/check.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# FOUR-STATE RESET
# NETLIST names one netlist; by default both the synthesized and the placed
# netlist run.
RESET_NETLISTS = $(if $(given_netlist),$(NETLIST),$(SYNTH_DIR)/ipf.v $(PNR_DIR)/place.v)
RESET_BAD_REGISTER := u_wave_table.redir_ready

# netlist, run folder; the exit status is the simulation's
define reset_x_run
test -f $(1) || { echo "reset-x: no netlist $(1)"; exit 1; }; \
rm -rf $(2) && mkdir -p $(2); \
sha256sum $(1) > $(2)/inputs.txt; \
printf '%s\n' $(DFT_MODELS) $(DFT_DIR)/cells.v $(1) tb/reset_x_tb.sv > $(2)/files.f; \
start=$$(date +%s); \
timeout $(DFT_TIMEOUT) taskset -c $(DFT_CPUS) $(call SIM_NETLIST_RUN,$(2)/files.f,reset_x_tb) > $(2)/sim.log 2>&1; \
status=$$?; \
sed -n '/^rst_n low/,/^RESET X/p' $(2)/sim.log; \
grep -m 8 '^ERROR' $(2)/sim.log; \
echo "simulation took $$(( $$(date +%s) - start )) s, log $(2)/sim.log"; \
test $$status -eq 0 && grep -qx 'RESET X PASS' $(2)/sim.log && ! grep -q '^ERROR' $(2)/sim.log
endef

reset-x: $(DFT_DIR)/cells.v
	@failed=0; \
	for netlist in $(RESET_NETLISTS); do \
	  name=$$(echo $$netlist | sed 's|^$(BUILD)/||; s|\.v$$||; s|/|_|g'); \
	  echo "== $$netlist"; \
	  if ( $(call reset_x_run,$$netlist,$(DFT_DIR)/reset_x/$$name) ); then echo "reset-x: PASS on $$netlist"; \
	  else echo "reset-x: FAIL on $$netlist"; failed=1; fi; \
	done; \
	exit $$failed

# The check must fail on a copy of the synthesized netlist in which one
# control register has lost its reset.
reset-x-bad: $(DFT_DIR)/cells.v
	@case=$(DFT_DIR)/cases/reset_removed; \
	mkdir -p $$case; \
	python3 tests/cases/reset_remove.py $(SYNTH_DIR)/ipf.v $$case/broken.v --register $(RESET_BAD_REGISTER) || exit 1; \
	( $(call reset_x_run,$$case/broken.v,$$case/run) ) > $$case/check.log 2>&1; \
	if grep -qx 'RESET X FAIL' $$case/run/sim.log; then \
	  echo "reset-x fails on the case: $$(grep -m 1 '^ERROR' $$case/run/sim.log)"; \
	else \
	  echo "reset-x did not fail on the case ($$case/check.log)"; exit 1; \
	fi
