# Command lines of the team's tools. Recipes elsewhere use only these names.

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM := poppy
EQUIV := eqcheck
