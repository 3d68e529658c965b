# Command lines of the team's tools. Recipes elsewhere use only these names.

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck

# Every tool must be present; a missing one fails the run.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
