# PORT REGISTER SKEW
# The flow's own port register report (flow/port_skew.tcl) on a final
# database, at SS, TT and FF, each corner in a session of its own
# (flow/port_skew_report.tcl): the registers on port paths against the mean
# clock arrival of all registers, within the wider of 5% of the SDC's period
# and 30 ps, as the sign-off command's clocks check measures them. A corner
# over the limit, or one that gives no figure, fails the target; every
# corner runs. The database is not made here: the target reads what is
# there, so that it never starts a layout. Reports go to
# PORT_SKEW_OUT/reports/final_CORNER_port_registers.txt.

PORT_SKEW_DIR := $(BUILD)/port_skew
PORT_SKEW_LEVEL ?= ipf
PORT_SKEW_DB ?= $(BACKEND_DIR)/final.odb
PORT_SKEW_SPEF ?= $(BACKEND_DIR)/final.spef
PORT_SKEW_SDC ?= constraints/ipf_func.sdc
PORT_SKEW_OUT ?= $(PORT_SKEW_DIR)/$(PORT_SKEW_LEVEL)
PORT_SKEW_CORNERS ?= ss tt ff
PORT_SKEW_THREADS ?= 4
PORT_SKEW_ENV = SKEW_DB=$(PORT_SKEW_DB) SKEW_SPEF=$(PORT_SKEW_SPEF) SKEW_SDC=$(PORT_SKEW_SDC) \
  SKEW_THREADS=$(PORT_SKEW_THREADS) FLOW_LEVEL_SETTINGS=

.PHONY: port-skew port-skew-levels port-skew-case

port-skew:
	@for file in $(PORT_SKEW_DB) $(PORT_SKEW_SPEF) $(PORT_SKEW_SDC); do \
	  test -f $$file || { echo "port-skew: no $$file"; exit 1; }; \
	done
	@mkdir -p $(PORT_SKEW_OUT)
	@failed=""; \
	for corner in $(PORT_SKEW_CORNERS); do \
	  report=$(PORT_SKEW_OUT)/reports/final_$${corner}_port_registers.txt; \
	  rm -f $$report; \
	  $(PORT_SKEW_ENV) SKEW_CORNER=$$corner SKEW_OUT=$(PORT_SKEW_OUT) \
	    $(PNR) flow/port_skew_report.tcl > $(PORT_SKEW_OUT)/$$corner.log 2>&1; \
	  status=$$?; \
	  grep -h "^port_skew " $$report 2>/dev/null | sed "s/^/$(PORT_SKEW_LEVEL): /"; \
	  if [ $$status -ne 0 ]; then \
	    grep -h "^Error\|^ERROR" $(PORT_SKEW_OUT)/$$corner.log $$report 2>/dev/null | head -3; \
	    failed="$$failed $$corner"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "port-skew: $(PORT_SKEW_LEVEL) failed at$$failed"; exit 1; fi

# The four levels, each from its own final database, SPEF and functional
# SDC; every level runs.
port-skew-levels:
	@failed=""; \
	$(MAKE) --no-print-directory port-skew PORT_SKEW_LEVEL=ipf PORT_SKEW_DB=$(BACKEND_DIR)/final.odb \
	  PORT_SKEW_SPEF=$(BACKEND_DIR)/final.spef PORT_SKEW_SDC=constraints/ipf_func.sdc || failed="$$failed ipf"; \
	$(MAKE) --no-print-directory port-skew PORT_SKEW_LEVEL=ipf_eco PORT_SKEW_DB=$(ECO_BACKEND_DIR)/final.odb \
	  PORT_SKEW_SPEF=$(ECO_BACKEND_DIR)/final.spef PORT_SKEW_SDC=constraints/ipf_func.sdc || failed="$$failed ipf_eco"; \
	$(MAKE) --no-print-directory port-skew PORT_SKEW_LEVEL=ipf_1100 PORT_SKEW_DB=$(GRADE_BACKEND_DIR)/final.odb \
	  PORT_SKEW_SPEF=$(GRADE_BACKEND_DIR)/final.spef PORT_SKEW_SDC=$(GRADE_FUNC_SDC) || failed="$$failed ipf_1100"; \
	$(MAKE) --no-print-directory port-skew PORT_SKEW_LEVEL=ipf_compact PORT_SKEW_DB=$(COMPACT_BACKEND_DIR)/final.odb \
	  PORT_SKEW_SPEF=$(COMPACT_BACKEND_DIR)/final.spef PORT_SKEW_SDC=constraints/ipf_func.sdc || failed="$$failed ipf_compact"; \
	if [ -n "$$failed" ]; then echo "port-skew-levels: failed:$$failed"; exit 1; fi

# The check must refuse a layout whose port registers clock too far from the
# mean: the speed grade's final layout at SS (first_data[492] 43.6 ps from
# the mean) read with its functional SDC at a 600 ps clock, where the limit
# falls to the 30 ps floor; it must end with the check's own code 3 and
# name the register. And a report that cannot measure must stop: the same
# SDC with the clock on rst_n, which clocks no register.
PORT_SKEW_CASE_DIR := $(PORT_SKEW_DIR)/cases
PORT_SKEW_CASE_DB ?= $(GRADE_BACKEND_DIR)/final.odb
PORT_SKEW_CASE_SPEF ?= $(GRADE_BACKEND_DIR)/final.spef
PORT_SKEW_CASE_SDC ?= $(GRADE_FUNC_SDC)
PORT_SKEW_CASE_ENV = SKEW_DB=$(PORT_SKEW_CASE_DB) SKEW_SPEF=$(PORT_SKEW_CASE_SPEF) SKEW_CORNER=ss \
  SKEW_THREADS=$(PORT_SKEW_THREADS) FLOW_LEVEL_SETTINGS=

port-skew-case:
	@mkdir -p $(PORT_SKEW_CASE_DIR)
	@sed -e 's/^create_clock -name core_clk -period [0-9.]* /create_clock -name core_clk -period 600 /' \
	  -e 's#\[file dirname \[info script\]\]#$(CURDIR)/constraints#' $(PORT_SKEW_CASE_SDC) \
	  > $(PORT_SKEW_CASE_DIR)/period_600.sdc
	@grep -q "^create_clock -name core_clk -period 600 " $(PORT_SKEW_CASE_DIR)/period_600.sdc
	@sed -e 's/^\(create_clock -name core_clk -period [0-9.]*\) \[get_ports clk\]/\1 [get_ports rst_n]/' \
	  -e 's#\[file dirname \[info script\]\]#$(CURDIR)/constraints#' $(PORT_SKEW_CASE_SDC) \
	  > $(PORT_SKEW_CASE_DIR)/clock_on_reset.sdc
	@grep -q "^create_clock .*\[get_ports rst_n\]" $(PORT_SKEW_CASE_DIR)/clock_on_reset.sdc
	$(PORT_SKEW_CASE_ENV) SKEW_SDC=$(PORT_SKEW_CASE_DIR)/period_600.sdc SKEW_OUT=$(PORT_SKEW_CASE_DIR)/period_600 \
	  $(PNR) flow/port_skew_report.tcl > $(PORT_SKEW_CASE_DIR)/period_600.log 2>&1; \
	  test $$? -eq 3 && grep "^port_skew .*: OVER$$" $(PORT_SKEW_CASE_DIR)/period_600/reports/final_ss_port_registers.txt \
	  | grep -q 'first_data\[492\]'
	@grep -h "^port_skew " $(PORT_SKEW_CASE_DIR)/period_600/reports/final_ss_port_registers.txt
	$(PORT_SKEW_CASE_ENV) SKEW_SDC=$(PORT_SKEW_CASE_DIR)/clock_on_reset.sdc SKEW_OUT=$(PORT_SKEW_CASE_DIR)/clock_on_reset \
	  $(PNR) flow/port_skew_report.tcl > $(PORT_SKEW_CASE_DIR)/clock_on_reset.log 2>&1; \
	  test $$? -eq 1 && grep -q "^ERROR .*no port register skew can be had" \
	  $(PORT_SKEW_CASE_DIR)/clock_on_reset/reports/final_ss_port_registers.txt
	@grep -h "^ERROR" $(PORT_SKEW_CASE_DIR)/clock_on_reset/reports/final_ss_port_registers.txt
