# SPEED GRADE 1.1 GHz (level ipf_1100)
# Read after the block's settings when the flow lays out the grade
# (FLOW_LEVEL_SETTINGS). Only what differs from the 960 MHz block is here.

# CONSTRAINTS
set func_sdc constraints/ipf_1100_func.sdc

# CLOCK GATES
# The line output's first gate clocks its 560 registers through a tree of
# its own, about 208 ps ahead of the mean arrival at SS, and line_ready
# missed its enable by 20 ps (design review SG-1, trial G1). Cloning the
# gate by register group put the copies 117 to 138 ps ahead, but the
# enable then had to reach every copy and missed by 30 to 64 ps (G2 to G5).
# Two stages in front of the gate clock it and its registers about 40 ps
# later at SS, which their other paths can give (G6).
set clock_gate_delays {u_line_output.u_first_gate.u_cell 2}
