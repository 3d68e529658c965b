# Simulator command line for gate-level netlists. SIM_NETLIST_RUN takes the
# file list and the top. The kit's cell models carry a time unit and the
# project's models none, so one is given; specify blocks are off and every
# cell and register starts from x.

SIM_NETLIST_RUN = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 2 -nospecify --timescale 1ns/1ps
