# Moonstone-IPF compact derivative: the ECO version (stack parity in) laid
# out again in a smaller L for a cost-reduced part. Clock, port budgets,
# corners, layers, macro powers and the IR limit are those of the released
# block; only the outline is smaller.

kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells. This ceiling is twice that, since
# synthesis settings alone move the count by half.
cells = 96000

# Corners are the kit's defaults: SS (0.63 V, 100 C), TT and FF.

[limits]
ir_drop_pct = 3                 # static, per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeram_256x64 = 1.0

# CLOCKS
# One clock, core_clk on port clk. The first entry whose name and mode
# match binds, so each mode has its own entry.

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0416              # 960 MHz
uncertainty_ns = [0.008, 0.031] # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.031]

# PORTS, FUNCTIONAL MODE
# Budgets count from the mean clock arrival at the registers.

[[timing.port]]
name = "fill_*"                 # the cache is adjacent
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "req_*"                  # the cache is adjacent
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "redir_*"                # the sequencer is across the engine
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "line_*"                 # the instruction buffer is across the engine
modes = ["func"]
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.57]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Reset and scan ports share the west edge with the register port, so
# they take its budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PORTS, SCAN SHIFT
# The tester side gets a fifth of the shift period on every port.

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND LATENCY
# Printed by the sustained workload run of the testbench, in a window
# where fill and read fall in different banks and the two candidates
# in different tag banks.

[[goal]]
figure = "bench_scan_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_delivered_lines_per_cycle"
min = 1.0

# Fill handshake to the request for its branch target, without contention.
[[goal]]
figure = "bench_fill_to_request_cycles"
max = 7

# The cost-reduced part's slot: 90% of the released 79,985 um2 bounding
# box, about 58.3% starting utilization of the released ECO netlist after
# scan insertion (about 6,770 um2 of cells and 26,723 um2 of macros). The
# notch keeps 40% of the width by 50% of the height, measured by the
# project's own floorplan check.
[[goal]]
figure = "die_area_um2"
max = 71986
