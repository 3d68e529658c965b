# CONTINUOUS INTEGRATION
# The sign-off command's lock, design, bench, coverage and mutant checks, the
# same lock, design and bench checks on the patched copy of the late change
# and on the speed grade with its flow through placement and early sign-off,
# the compact derivative's flow through placement and early sign-off, the
# flow through global placement, equivalence of the placed netlist, the
# early sign-off and the floorplan check. Each step stops the run on failure.

.PHONY: ci ci-signoff ci-eco ci-grade ci-grade-signoff

ci-signoff:
	signoff run signoff/ipf.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/ci/signoff

ci-eco: eco-src
	signoff run signoff/ipf_eco.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/signoff_eco

# The speed grade: its lock, design and bench, then its flow through
# placement and the early sign-off of the placed grade.
ci-grade-signoff: eco-src
	signoff run signoff/ipf_1100.toml --only lock,design,bench -j 4 --out $(BUILD)/ci/signoff_grade

ci-grade: ci-grade-signoff
	$(MAKE) grade-early THREADS=$(THREADS)

# The three levels' sign-off checks run side by side, four cores each. The
# compact derivative's lock, design and bench are the ECO version's, so
# they run once, under ipf_eco. The grade's and the derivative's flows
# through placement and their early sign-off run side by side, each on
# half the threads.
ci:
	$(MAKE) eco-src
	$(MAKE) -j 3 --output-sync=target ci-signoff ci-eco ci-grade-signoff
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
