# Moonstone-IPF speed grade at 1.1 GHz: the ECO version (stack parity in)
# laid out again for a cache that returns one line per cycle at 70.4 GB/s.
# Outline, pins, corners, layers and the IR limit are those of the 960 MHz
# block. Macro powers scale with the clock.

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

# The specification's 960 MHz figures times 1100/960.
[power]
macro_mw.fakeram7_64x256 = 1.72
macro_mw.fakeregfile_128x64 = 0.92
macro_mw.fakeram_256x64 = 1.15

# CLOCKS
# One clock, core_clk on port clk. The first entry whose name and mode
# match binds, so each mode has its own entry.

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.909               # 1.1 GHz
uncertainty_ns = [0.008, 0.031] # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.031]

# PORTS, FUNCTIONAL MODE
# Budgets count from the mean clock arrival at the registers. The adjacent
# cache's 420 ps keeps its share of the period (40.3%, 367 ps). What the
# 960 MHz budgets give beyond it (150 ps across the engine, 100 ps for the
# register port) is top-level wire, which does not scale with the clock.

[[timing.port]]
name = "fill_*"                 # the cache is adjacent
modes = ["func"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "req_*"                  # the cache is adjacent
modes = ["func"]
input_ns = [0.0, 0.367]
output_ns = [0.0, 0.367]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "redir_*"                # the sequencer is across the engine
modes = ["func"]
input_ns = [0.0, 0.517]
output_ns = [0.0, 0.517]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "line_*"                 # the instruction buffer is across the engine
modes = ["func"]
input_ns = [0.0, 0.517]
output_ns = [0.0, 0.517]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.467]
output_ns = [0.0, 0.467]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Reset and scan ports share the west edge with the register port, so
# they take its budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.467]
output_ns = [0.0, 0.467]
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

# The cache's fill rate at the grade's clock, 64-byte lines.
[[goal]]
figure = "fill_gbps"
value = "bench_scan_lines_per_cycle * 64 / period_ns"
min = 70.4

# Fill handshake to the request for its branch target, without contention.
[[goal]]
figure = "bench_fill_to_request_cycles"
max = 7

# The 960 MHz block's outline: 322.002 x 248.4 um bounding box of the L.
[[goal]]
figure = "die_area_um2"
max = 79986
