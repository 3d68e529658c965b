# CONTINUOUS INTEGRATION
# The sign-off command's lock, design, bench, coverage and mutant checks, the
# same lock, design and bench checks on the patched copy of the late change
# and on the speed grade with its flow through placement and early sign-off,
# the compact derivative's flow through placement and early sign-off, the
# metal level's lock, design, bench and mutants with the change's broken
# copies, the flow through global placement, equivalence of the placed netlist, the
# early sign-off and the floorplan check. Each step stops the run on failure.

.PHONY: ci ci-signoff ci-eco ci-grade ci-grade-signoff ci-metal

ci-signoff:
	signoff run signoff/ipf.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/signoff

ci-eco: eco-src
	signoff run signoff/ipf_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/signoff_eco

# The metal level: its lock, design and bench, the command's mutants on its
# patched RTL, and the broken copies of the change's own logic, which the
# command's draw does not reach.
ci-metal: metal-src
	signoff run signoff/ipf_compact_metal.toml --only lock,design,bench,mutants -j 4 --out $(BUILD)/ci/signoff_metal
	$(MAKE) --no-print-directory metal-sim-bug

# The speed grade: its lock, design and bench, then its flow through
# placement and the early sign-off of the placed grade.
ci-grade-signoff: eco-src
	signoff run signoff/ipf_1100.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/signoff_grade

ci-grade: ci-grade-signoff
	$(MAKE) grade-early THREADS=$(THREADS)

# The four levels' sign-off checks run side by side, four cores each. The
# compact derivative's lock, design and bench are the ECO version's, so
# they run once, under ipf_eco. The grade's and the derivative's flows
# through placement and their early sign-off run side by side, each on
# half the threads.
ci:
	$(MAKE) eco-src
	$(MAKE) -j 4 --output-sync=target ci-signoff ci-eco ci-grade-signoff ci-metal
	$(MAKE) eco-synth
	$(MAKE) -j 2 --output-sync=target grade-early compact-early THREADS=$$(( $(THREADS) / 2 ))
	$(MAKE) place THREADS=$(THREADS)
	$(MAKE) equiv NETLIST=$(BUILD)/pnr/place.v
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) check-constraint-case
	$(MAKE) scan-shift reset-x
	$(MAKE) scan-shift-bad reset-x-bad
	@echo "ci: all steps passed"
