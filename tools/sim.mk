# Simulator command lines for the testbench. SIM_RUN takes the file list
# and the top; SIM_RANDOM_START takes a seed and the module whose registers
# and memories start from random two-state values.

SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 2
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)
