# METAL LEVEL
# RETURN_PREDICT_OFF (CTRL[8]) made in metal alone on the compact
# derivative's base, which is laid out with spare cells (architecture plan,
# Spare cells and a metal-only change). The design is the ECO version with
# the change's RTL and bench patches applied to a copy of its own.
include = "signoff/ipf_compact.limits.toml"
design = "build/metal/src/design.json"

# The layout folder and the frozen start can be pointed elsewhere (-D layout=..., -D frozen_start=...).
# The start is the base's final DEF, the compact derivative with its spares.
[vars]
layout = "build/compact_metal/backend"
frozen_start = "build/compact/backend/final.def"

[files]
synth = "build/metal/synth/ipf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipf_shift.sdc"]

# MACROS
# The stack macro's model is the patched one, which takes the testbench's bit flips.

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/metal/src/models/fakeram_256x64.v"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, but no register takes write data above bit 8 (CTRL.RETURN_PREDICT_OFF), and addresses are of whole words, so reg_addr[1:0] is ignored (interface specification, Register port)"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# FROZEN DATABASE
# Only metal may change: the base's cells stay where they are, the clock
# tree keeps its cells and sinks, and the change's wires keep to M2 to M6
# with V1 to V5 (design review, MO-3).
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M1", "M7", "M8", "M9", "V6", "V7", "V8", "V9"]
reason = "a metal-only change on the compact derivative's frozen base: the change's logic is mapped onto spare cells and wired on M2 to M6 with V1 to V5. M1 and V6 to V9 with M7 to M9 carry the cells' own shapes, the clock trunks' top and the power grid and are held, as are the base layers, ports, pins, pin order, outline and clock tree (architecture plan, Spare cells and a metal-only change)."

# POWER
# The same pads and outline as the compact derivative, so the same feed pins.
[power]
workload = "test=workload"
sources.VDD = [
    ["M9", 32.720, 17.800], ["M9", 32.720, 25.000], ["M9", 32.720, 32.200],
    ["M9", 31.680, 17.800], ["M9", 31.680, 25.000], ["M9", 31.680, 32.200],
    ["M9", 30.640, 17.800], ["M9", 30.640, 25.000], ["M9", 30.640, 32.200],
    ["M9", 29.600, 17.800], ["M9", 29.600, 25.000], ["M9", 29.600, 32.200],
    ["M9", 28.560, 17.800], ["M9", 28.560, 25.000], ["M9", 28.560, 32.200],
    ["M9", 27.520, 17.800], ["M9", 27.520, 25.000], ["M9", 27.520, 32.200],
    ["M9", 26.480, 17.800], ["M9", 26.480, 25.000], ["M9", 26.480, 32.200],
    ["M9", 25.440, 17.800], ["M9", 25.440, 25.000], ["M9", 25.440, 32.200],
    ["M9", 24.400, 17.800], ["M9", 24.400, 25.000], ["M9", 24.400, 32.200],
    ["M9", 23.360, 17.800], ["M9", 23.360, 25.000], ["M9", 23.360, 32.200],
    ["M9", 22.320, 17.800], ["M9", 22.320, 25.000], ["M9", 22.320, 32.200],
    ["M9", 21.280, 17.800], ["M9", 21.280, 25.000], ["M9", 21.280, 32.200],
    ["M9", 20.240, 17.800], ["M9", 20.240, 25.000], ["M9", 20.240, 32.200],
    ["M9", 19.200, 17.800], ["M9", 19.200, 25.000], ["M9", 19.200, 32.200],
    ["M9", 18.160, 17.800], ["M9", 18.160, 25.000], ["M9", 18.160, 32.200],
    ["M9", 17.120, 17.800], ["M9", 17.120, 25.000], ["M9", 17.120, 32.200],
    ["M9", 32.720, 117.800], ["M9", 32.720, 125.000], ["M9", 32.720, 132.200],
    ["M9", 31.680, 117.800], ["M9", 31.680, 125.000], ["M9", 31.680, 132.200],
    ["M9", 30.640, 117.800], ["M9", 30.640, 125.000], ["M9", 30.640, 132.200],
    ["M9", 29.600, 117.800], ["M9", 29.600, 125.000], ["M9", 29.600, 132.200],
    ["M9", 28.560, 117.800], ["M9", 28.560, 125.000], ["M9", 28.560, 132.200],
    ["M9", 27.520, 117.800], ["M9", 27.520, 125.000], ["M9", 27.520, 132.200],
    ["M9", 26.480, 117.800], ["M9", 26.480, 125.000], ["M9", 26.480, 132.200],
    ["M9", 25.440, 117.800], ["M9", 25.440, 125.000], ["M9", 25.440, 132.200],
    ["M9", 24.400, 117.800], ["M9", 24.400, 125.000], ["M9", 24.400, 132.200],
    ["M9", 23.360, 117.800], ["M9", 23.360, 125.000], ["M9", 23.360, 132.200],
    ["M9", 22.320, 117.800], ["M9", 22.320, 125.000], ["M9", 22.320, 132.200],
    ["M9", 21.280, 117.800], ["M9", 21.280, 125.000], ["M9", 21.280, 132.200],
    ["M9", 20.240, 117.800], ["M9", 20.240, 125.000], ["M9", 20.240, 132.200],
    ["M9", 19.200, 117.800], ["M9", 19.200, 125.000], ["M9", 19.200, 132.200],
    ["M9", 18.160, 117.800], ["M9", 18.160, 125.000], ["M9", 18.160, 132.200],
    ["M9", 17.120, 117.800], ["M9", 17.120, 125.000], ["M9", 17.120, 132.200],
    ["M9", 32.720, 217.800], ["M9", 32.720, 225.000], ["M9", 32.720, 232.200],
    ["M9", 31.680, 217.800], ["M9", 31.680, 225.000], ["M9", 31.680, 232.200],
    ["M9", 30.640, 217.800], ["M9", 30.640, 225.000], ["M9", 30.640, 232.200],
    ["M9", 29.600, 217.800], ["M9", 29.600, 225.000], ["M9", 29.600, 232.200],
    ["M9", 28.560, 217.800], ["M9", 28.560, 225.000], ["M9", 28.560, 232.200],
    ["M9", 27.520, 217.800], ["M9", 27.520, 225.000], ["M9", 27.520, 232.200],
    ["M9", 26.480, 217.800], ["M9", 26.480, 225.000], ["M9", 26.480, 232.200],
    ["M9", 25.440, 217.800], ["M9", 25.440, 225.000], ["M9", 25.440, 232.200],
    ["M9", 24.400, 217.800], ["M9", 24.400, 225.000], ["M9", 24.400, 232.200],
    ["M9", 23.360, 217.800], ["M9", 23.360, 225.000], ["M9", 23.360, 232.200],
    ["M9", 22.320, 217.800], ["M9", 22.320, 225.000], ["M9", 22.320, 232.200],
    ["M9", 21.280, 217.800], ["M9", 21.280, 225.000], ["M9", 21.280, 232.200],
    ["M9", 20.240, 217.800], ["M9", 20.240, 225.000], ["M9", 20.240, 232.200],
    ["M9", 19.200, 217.800], ["M9", 19.200, 225.000], ["M9", 19.200, 232.200],
    ["M9", 18.160, 217.800], ["M9", 18.160, 225.000], ["M9", 18.160, 232.200],
    ["M9", 17.120, 217.800], ["M9", 17.120, 225.000], ["M9", 17.120, 232.200],
    ["M9", 82.640, 67.800], ["M9", 82.640, 75.000], ["M9", 82.640, 82.200],
    ["M9", 81.600, 67.800], ["M9", 81.600, 75.000], ["M9", 81.600, 82.200],
    ["M9", 80.560, 67.800], ["M9", 80.560, 75.000], ["M9", 80.560, 82.200],
    ["M9", 79.520, 67.800], ["M9", 79.520, 75.000], ["M9", 79.520, 82.200],
    ["M9", 78.480, 67.800], ["M9", 78.480, 75.000], ["M9", 78.480, 82.200],
    ["M9", 77.440, 67.800], ["M9", 77.440, 75.000], ["M9", 77.440, 82.200],
    ["M9", 76.400, 67.800], ["M9", 76.400, 75.000], ["M9", 76.400, 82.200],
    ["M9", 75.360, 67.800], ["M9", 75.360, 75.000], ["M9", 75.360, 82.200],
    ["M9", 74.320, 67.800], ["M9", 74.320, 75.000], ["M9", 74.320, 82.200],
    ["M9", 73.280, 67.800], ["M9", 73.280, 75.000], ["M9", 73.280, 82.200],
    ["M9", 72.240, 67.800], ["M9", 72.240, 75.000], ["M9", 72.240, 82.200],
    ["M9", 71.200, 67.800], ["M9", 71.200, 75.000], ["M9", 71.200, 82.200],
    ["M9", 70.160, 67.800], ["M9", 70.160, 75.000], ["M9", 70.160, 82.200],
    ["M9", 69.120, 67.800], ["M9", 69.120, 75.000], ["M9", 69.120, 82.200],
    ["M9", 68.080, 67.800], ["M9", 68.080, 75.000], ["M9", 68.080, 82.200],
    ["M9", 67.040, 67.800], ["M9", 67.040, 75.000], ["M9", 67.040, 82.200],
    ["M9", 82.640, 167.800], ["M9", 82.640, 175.000], ["M9", 82.640, 182.200],
    ["M9", 81.600, 167.800], ["M9", 81.600, 175.000], ["M9", 81.600, 182.200],
    ["M9", 80.560, 167.800], ["M9", 80.560, 175.000], ["M9", 80.560, 182.200],
    ["M9", 79.520, 167.800], ["M9", 79.520, 175.000], ["M9", 79.520, 182.200],
    ["M9", 78.480, 167.800], ["M9", 78.480, 175.000], ["M9", 78.480, 182.200],
    ["M9", 77.440, 167.800], ["M9", 77.440, 175.000], ["M9", 77.440, 182.200],
    ["M9", 76.400, 167.800], ["M9", 76.400, 175.000], ["M9", 76.400, 182.200],
    ["M9", 75.360, 167.800], ["M9", 75.360, 175.000], ["M9", 75.360, 182.200],
    ["M9", 74.320, 167.800], ["M9", 74.320, 175.000], ["M9", 74.320, 182.200],
    ["M9", 73.280, 167.800], ["M9", 73.280, 175.000], ["M9", 73.280, 182.200],
    ["M9", 72.240, 167.800], ["M9", 72.240, 175.000], ["M9", 72.240, 182.200],
    ["M9", 71.200, 167.800], ["M9", 71.200, 175.000], ["M9", 71.200, 182.200],
    ["M9", 70.160, 167.800], ["M9", 70.160, 175.000], ["M9", 70.160, 182.200],
    ["M9", 69.120, 167.800], ["M9", 69.120, 175.000], ["M9", 69.120, 182.200],
    ["M9", 68.080, 167.800], ["M9", 68.080, 175.000], ["M9", 68.080, 182.200],
    ["M9", 67.040, 167.800], ["M9", 67.040, 175.000], ["M9", 67.040, 182.200],
    ["M9", 132.560, 17.800], ["M9", 132.560, 25.000], ["M9", 132.560, 32.200],
    ["M9", 131.520, 17.800], ["M9", 131.520, 25.000], ["M9", 131.520, 32.200],
    ["M9", 130.480, 17.800], ["M9", 130.480, 25.000], ["M9", 130.480, 32.200],
    ["M9", 129.440, 17.800], ["M9", 129.440, 25.000], ["M9", 129.440, 32.200],
    ["M9", 128.400, 17.800], ["M9", 128.400, 25.000], ["M9", 128.400, 32.200],
    ["M9", 127.360, 17.800], ["M9", 127.360, 25.000], ["M9", 127.360, 32.200],
    ["M9", 126.320, 17.800], ["M9", 126.320, 25.000], ["M9", 126.320, 32.200],
    ["M9", 125.280, 17.800], ["M9", 125.280, 25.000], ["M9", 125.280, 32.200],
    ["M9", 124.240, 17.800], ["M9", 124.240, 25.000], ["M9", 124.240, 32.200],
    ["M9", 123.200, 17.800], ["M9", 123.200, 25.000], ["M9", 123.200, 32.200],
    ["M9", 122.160, 17.800], ["M9", 122.160, 25.000], ["M9", 122.160, 32.200],
    ["M9", 121.120, 17.800], ["M9", 121.120, 25.000], ["M9", 121.120, 32.200],
    ["M9", 120.080, 17.800], ["M9", 120.080, 25.000], ["M9", 120.080, 32.200],
    ["M9", 119.040, 17.800], ["M9", 119.040, 25.000], ["M9", 119.040, 32.200],
    ["M9", 118.000, 17.800], ["M9", 118.000, 25.000], ["M9", 118.000, 32.200],
    ["M9", 132.560, 117.800], ["M9", 132.560, 125.000], ["M9", 132.560, 132.200],
    ["M9", 131.520, 117.800], ["M9", 131.520, 125.000], ["M9", 131.520, 132.200],
    ["M9", 130.480, 117.800], ["M9", 130.480, 125.000], ["M9", 130.480, 132.200],
    ["M9", 129.440, 117.800], ["M9", 129.440, 125.000], ["M9", 129.440, 132.200],
    ["M9", 128.400, 117.800], ["M9", 128.400, 125.000], ["M9", 128.400, 132.200],
    ["M9", 127.360, 117.800], ["M9", 127.360, 125.000], ["M9", 127.360, 132.200],
    ["M9", 126.320, 117.800], ["M9", 126.320, 125.000], ["M9", 126.320, 132.200],
    ["M9", 125.280, 117.800], ["M9", 125.280, 125.000], ["M9", 125.280, 132.200],
    ["M9", 124.240, 117.800], ["M9", 124.240, 125.000], ["M9", 124.240, 132.200],
    ["M9", 123.200, 117.800], ["M9", 123.200, 125.000], ["M9", 123.200, 132.200],
    ["M9", 122.160, 117.800], ["M9", 122.160, 125.000], ["M9", 122.160, 132.200],
    ["M9", 121.120, 117.800], ["M9", 121.120, 125.000], ["M9", 121.120, 132.200],
    ["M9", 120.080, 117.800], ["M9", 120.080, 125.000], ["M9", 120.080, 132.200],
    ["M9", 119.040, 117.800], ["M9", 119.040, 125.000], ["M9", 119.040, 132.200],
    ["M9", 118.000, 117.800], ["M9", 118.000, 125.000], ["M9", 118.000, 132.200],
    ["M9", 132.560, 217.800], ["M9", 132.560, 225.000], ["M9", 132.560, 232.200],
    ["M9", 131.520, 217.800], ["M9", 131.520, 225.000], ["M9", 131.520, 232.200],
    ["M9", 130.480, 217.800], ["M9", 130.480, 225.000], ["M9", 130.480, 232.200],
    ["M9", 129.440, 217.800], ["M9", 129.440, 225.000], ["M9", 129.440, 232.200],
    ["M9", 128.400, 217.800], ["M9", 128.400, 225.000], ["M9", 128.400, 232.200],
    ["M9", 127.360, 217.800], ["M9", 127.360, 225.000], ["M9", 127.360, 232.200],
    ["M9", 126.320, 217.800], ["M9", 126.320, 225.000], ["M9", 126.320, 232.200],
    ["M9", 125.280, 217.800], ["M9", 125.280, 225.000], ["M9", 125.280, 232.200],
    ["M9", 124.240, 217.800], ["M9", 124.240, 225.000], ["M9", 124.240, 232.200],
    ["M9", 123.200, 217.800], ["M9", 123.200, 225.000], ["M9", 123.200, 232.200],
    ["M9", 122.160, 217.800], ["M9", 122.160, 225.000], ["M9", 122.160, 232.200],
    ["M9", 121.120, 217.800], ["M9", 121.120, 225.000], ["M9", 121.120, 232.200],
    ["M9", 120.080, 217.800], ["M9", 120.080, 225.000], ["M9", 120.080, 232.200],
    ["M9", 119.040, 217.800], ["M9", 119.040, 225.000], ["M9", 119.040, 232.200],
    ["M9", 118.000, 217.800], ["M9", 118.000, 225.000], ["M9", 118.000, 232.200],
    ["M9", 182.480, 67.800], ["M9", 182.480, 75.000], ["M9", 182.480, 82.200],
    ["M9", 181.440, 67.800], ["M9", 181.440, 75.000], ["M9", 181.440, 82.200],
    ["M9", 180.400, 67.800], ["M9", 180.400, 75.000], ["M9", 180.400, 82.200],
    ["M9", 179.360, 67.800], ["M9", 179.360, 75.000], ["M9", 179.360, 82.200],
    ["M9", 178.320, 67.800], ["M9", 178.320, 75.000], ["M9", 178.320, 82.200],
    ["M9", 177.280, 67.800], ["M9", 177.280, 75.000], ["M9", 177.280, 82.200],
    ["M9", 176.240, 67.800], ["M9", 176.240, 75.000], ["M9", 176.240, 82.200],
    ["M9", 175.200, 67.800], ["M9", 175.200, 75.000], ["M9", 175.200, 82.200],
    ["M9", 174.160, 67.800], ["M9", 174.160, 75.000], ["M9", 174.160, 82.200],
    ["M9", 173.120, 67.800], ["M9", 173.120, 75.000], ["M9", 173.120, 82.200],
    ["M9", 172.080, 67.800], ["M9", 172.080, 75.000], ["M9", 172.080, 82.200],
    ["M9", 171.040, 67.800], ["M9", 171.040, 75.000], ["M9", 171.040, 82.200],
    ["M9", 170.000, 67.800], ["M9", 170.000, 75.000], ["M9", 170.000, 82.200],
    ["M9", 168.960, 67.800], ["M9", 168.960, 75.000], ["M9", 168.960, 82.200],
    ["M9", 167.920, 67.800], ["M9", 167.920, 75.000], ["M9", 167.920, 82.200],
    ["M9", 176.240, 167.800], ["M9", 176.240, 175.000], ["M9", 176.240, 182.200],
    ["M9", 175.200, 167.800], ["M9", 175.200, 175.000], ["M9", 175.200, 182.200],
    ["M9", 174.160, 167.800], ["M9", 174.160, 175.000], ["M9", 174.160, 182.200],
    ["M9", 173.120, 167.800], ["M9", 173.120, 175.000], ["M9", 173.120, 182.200],
    ["M9", 172.080, 167.800], ["M9", 172.080, 175.000], ["M9", 172.080, 182.200],
    ["M9", 171.040, 167.800], ["M9", 171.040, 175.000], ["M9", 171.040, 182.200],
    ["M9", 170.000, 167.800], ["M9", 170.000, 175.000], ["M9", 170.000, 182.200],
    ["M9", 168.960, 167.800], ["M9", 168.960, 175.000], ["M9", 168.960, 182.200],
    ["M9", 167.920, 167.800], ["M9", 167.920, 175.000], ["M9", 167.920, 182.200],
    ["M9", 232.400, 17.800], ["M9", 232.400, 25.000], ["M9", 232.400, 32.200],
    ["M9", 231.360, 17.800], ["M9", 231.360, 25.000], ["M9", 231.360, 32.200],
    ["M9", 230.320, 17.800], ["M9", 230.320, 25.000], ["M9", 230.320, 32.200],
    ["M9", 229.280, 17.800], ["M9", 229.280, 25.000], ["M9", 229.280, 32.200],
    ["M9", 228.240, 17.800], ["M9", 228.240, 25.000], ["M9", 228.240, 32.200],
    ["M9", 227.200, 17.800], ["M9", 227.200, 25.000], ["M9", 227.200, 32.200],
    ["M9", 226.160, 17.800], ["M9", 226.160, 25.000], ["M9", 226.160, 32.200],
    ["M9", 225.120, 17.800], ["M9", 225.120, 25.000], ["M9", 225.120, 32.200],
    ["M9", 224.080, 17.800], ["M9", 224.080, 25.000], ["M9", 224.080, 32.200],
    ["M9", 223.040, 17.800], ["M9", 223.040, 25.000], ["M9", 223.040, 32.200],
    ["M9", 222.000, 17.800], ["M9", 222.000, 25.000], ["M9", 222.000, 32.200],
    ["M9", 220.960, 17.800], ["M9", 220.960, 25.000], ["M9", 220.960, 32.200],
    ["M9", 219.920, 17.800], ["M9", 219.920, 25.000], ["M9", 219.920, 32.200],
    ["M9", 218.880, 17.800], ["M9", 218.880, 25.000], ["M9", 218.880, 32.200],
    ["M9", 217.840, 17.800], ["M9", 217.840, 25.000], ["M9", 217.840, 32.200],
    ["M9", 282.320, 67.800], ["M9", 282.320, 75.000], ["M9", 282.320, 82.200],
    ["M9", 281.280, 67.800], ["M9", 281.280, 75.000], ["M9", 281.280, 82.200],
    ["M9", 280.240, 67.800], ["M9", 280.240, 75.000], ["M9", 280.240, 82.200],
    ["M9", 279.200, 67.800], ["M9", 279.200, 75.000], ["M9", 279.200, 82.200],
    ["M9", 278.160, 67.800], ["M9", 278.160, 75.000], ["M9", 278.160, 82.200],
    ["M9", 277.120, 67.800], ["M9", 277.120, 75.000], ["M9", 277.120, 82.200],
    ["M9", 276.080, 67.800], ["M9", 276.080, 75.000], ["M9", 276.080, 82.200],
    ["M9", 275.040, 67.800], ["M9", 275.040, 75.000], ["M9", 275.040, 82.200],
    ["M9", 274.000, 67.800], ["M9", 274.000, 75.000], ["M9", 274.000, 82.200],
    ["M9", 272.960, 67.800], ["M9", 272.960, 75.000], ["M9", 272.960, 82.200],
    ["M9", 271.920, 67.800], ["M9", 271.920, 75.000], ["M9", 271.920, 82.200],
    ["M9", 270.880, 67.800], ["M9", 270.880, 75.000], ["M9", 270.880, 82.200],
    ["M9", 269.840, 67.800], ["M9", 269.840, 75.000], ["M9", 269.840, 82.200],
    ["M9", 268.800, 67.800], ["M9", 268.800, 75.000], ["M9", 268.800, 82.200],
    ["M9", 267.760, 67.800], ["M9", 267.760, 75.000], ["M9", 267.760, 82.200],
]
sources.VSS = [
    ["M9", 32.200, 67.800], ["M9", 32.200, 75.000], ["M9", 32.200, 82.200],
    ["M9", 31.160, 67.800], ["M9", 31.160, 75.000], ["M9", 31.160, 82.200],
    ["M9", 30.120, 67.800], ["M9", 30.120, 75.000], ["M9", 30.120, 82.200],
    ["M9", 29.080, 67.800], ["M9", 29.080, 75.000], ["M9", 29.080, 82.200],
    ["M9", 28.040, 67.800], ["M9", 28.040, 75.000], ["M9", 28.040, 82.200],
    ["M9", 27.000, 67.800], ["M9", 27.000, 75.000], ["M9", 27.000, 82.200],
    ["M9", 25.960, 67.800], ["M9", 25.960, 75.000], ["M9", 25.960, 82.200],
    ["M9", 24.920, 67.800], ["M9", 24.920, 75.000], ["M9", 24.920, 82.200],
    ["M9", 23.880, 67.800], ["M9", 23.880, 75.000], ["M9", 23.880, 82.200],
    ["M9", 22.840, 67.800], ["M9", 22.840, 75.000], ["M9", 22.840, 82.200],
    ["M9", 21.800, 67.800], ["M9", 21.800, 75.000], ["M9", 21.800, 82.200],
    ["M9", 20.760, 67.800], ["M9", 20.760, 75.000], ["M9", 20.760, 82.200],
    ["M9", 19.720, 67.800], ["M9", 19.720, 75.000], ["M9", 19.720, 82.200],
    ["M9", 18.680, 67.800], ["M9", 18.680, 75.000], ["M9", 18.680, 82.200],
    ["M9", 17.640, 67.800], ["M9", 17.640, 75.000], ["M9", 17.640, 82.200],
    ["M9", 32.200, 167.800], ["M9", 32.200, 175.000], ["M9", 32.200, 182.200],
    ["M9", 31.160, 167.800], ["M9", 31.160, 175.000], ["M9", 31.160, 182.200],
    ["M9", 30.120, 167.800], ["M9", 30.120, 175.000], ["M9", 30.120, 182.200],
    ["M9", 29.080, 167.800], ["M9", 29.080, 175.000], ["M9", 29.080, 182.200],
    ["M9", 28.040, 167.800], ["M9", 28.040, 175.000], ["M9", 28.040, 182.200],
    ["M9", 27.000, 167.800], ["M9", 27.000, 175.000], ["M9", 27.000, 182.200],
    ["M9", 25.960, 167.800], ["M9", 25.960, 175.000], ["M9", 25.960, 182.200],
    ["M9", 24.920, 167.800], ["M9", 24.920, 175.000], ["M9", 24.920, 182.200],
    ["M9", 23.880, 167.800], ["M9", 23.880, 175.000], ["M9", 23.880, 182.200],
    ["M9", 22.840, 167.800], ["M9", 22.840, 175.000], ["M9", 22.840, 182.200],
    ["M9", 21.800, 167.800], ["M9", 21.800, 175.000], ["M9", 21.800, 182.200],
    ["M9", 20.760, 167.800], ["M9", 20.760, 175.000], ["M9", 20.760, 182.200],
    ["M9", 19.720, 167.800], ["M9", 19.720, 175.000], ["M9", 19.720, 182.200],
    ["M9", 18.680, 167.800], ["M9", 18.680, 175.000], ["M9", 18.680, 182.200],
    ["M9", 17.640, 167.800], ["M9", 17.640, 175.000], ["M9", 17.640, 182.200],
    ["M9", 82.120, 17.800], ["M9", 82.120, 25.000], ["M9", 82.120, 32.200],
    ["M9", 81.080, 17.800], ["M9", 81.080, 25.000], ["M9", 81.080, 32.200],
    ["M9", 80.040, 17.800], ["M9", 80.040, 25.000], ["M9", 80.040, 32.200],
    ["M9", 79.000, 17.800], ["M9", 79.000, 25.000], ["M9", 79.000, 32.200],
    ["M9", 77.960, 17.800], ["M9", 77.960, 25.000], ["M9", 77.960, 32.200],
    ["M9", 76.920, 17.800], ["M9", 76.920, 25.000], ["M9", 76.920, 32.200],
    ["M9", 75.880, 17.800], ["M9", 75.880, 25.000], ["M9", 75.880, 32.200],
    ["M9", 74.840, 17.800], ["M9", 74.840, 25.000], ["M9", 74.840, 32.200],
    ["M9", 73.800, 17.800], ["M9", 73.800, 25.000], ["M9", 73.800, 32.200],
    ["M9", 72.760, 17.800], ["M9", 72.760, 25.000], ["M9", 72.760, 32.200],
    ["M9", 71.720, 17.800], ["M9", 71.720, 25.000], ["M9", 71.720, 32.200],
    ["M9", 70.680, 17.800], ["M9", 70.680, 25.000], ["M9", 70.680, 32.200],
    ["M9", 69.640, 17.800], ["M9", 69.640, 25.000], ["M9", 69.640, 32.200],
    ["M9", 68.600, 17.800], ["M9", 68.600, 25.000], ["M9", 68.600, 32.200],
    ["M9", 67.560, 17.800], ["M9", 67.560, 25.000], ["M9", 67.560, 32.200],
    ["M9", 82.120, 117.800], ["M9", 82.120, 125.000], ["M9", 82.120, 132.200],
    ["M9", 81.080, 117.800], ["M9", 81.080, 125.000], ["M9", 81.080, 132.200],
    ["M9", 80.040, 117.800], ["M9", 80.040, 125.000], ["M9", 80.040, 132.200],
    ["M9", 79.000, 117.800], ["M9", 79.000, 125.000], ["M9", 79.000, 132.200],
    ["M9", 77.960, 117.800], ["M9", 77.960, 125.000], ["M9", 77.960, 132.200],
    ["M9", 76.920, 117.800], ["M9", 76.920, 125.000], ["M9", 76.920, 132.200],
    ["M9", 75.880, 117.800], ["M9", 75.880, 125.000], ["M9", 75.880, 132.200],
    ["M9", 74.840, 117.800], ["M9", 74.840, 125.000], ["M9", 74.840, 132.200],
    ["M9", 73.800, 117.800], ["M9", 73.800, 125.000], ["M9", 73.800, 132.200],
    ["M9", 72.760, 117.800], ["M9", 72.760, 125.000], ["M9", 72.760, 132.200],
    ["M9", 71.720, 117.800], ["M9", 71.720, 125.000], ["M9", 71.720, 132.200],
    ["M9", 70.680, 117.800], ["M9", 70.680, 125.000], ["M9", 70.680, 132.200],
    ["M9", 69.640, 117.800], ["M9", 69.640, 125.000], ["M9", 69.640, 132.200],
    ["M9", 68.600, 117.800], ["M9", 68.600, 125.000], ["M9", 68.600, 132.200],
    ["M9", 67.560, 117.800], ["M9", 67.560, 125.000], ["M9", 67.560, 132.200],
    ["M9", 82.120, 217.800], ["M9", 82.120, 225.000], ["M9", 82.120, 232.200],
    ["M9", 81.080, 217.800], ["M9", 81.080, 225.000], ["M9", 81.080, 232.200],
    ["M9", 80.040, 217.800], ["M9", 80.040, 225.000], ["M9", 80.040, 232.200],
    ["M9", 79.000, 217.800], ["M9", 79.000, 225.000], ["M9", 79.000, 232.200],
    ["M9", 77.960, 217.800], ["M9", 77.960, 225.000], ["M9", 77.960, 232.200],
    ["M9", 76.920, 217.800], ["M9", 76.920, 225.000], ["M9", 76.920, 232.200],
    ["M9", 75.880, 217.800], ["M9", 75.880, 225.000], ["M9", 75.880, 232.200],
    ["M9", 74.840, 217.800], ["M9", 74.840, 225.000], ["M9", 74.840, 232.200],
    ["M9", 73.800, 217.800], ["M9", 73.800, 225.000], ["M9", 73.800, 232.200],
    ["M9", 72.760, 217.800], ["M9", 72.760, 225.000], ["M9", 72.760, 232.200],
    ["M9", 71.720, 217.800], ["M9", 71.720, 225.000], ["M9", 71.720, 232.200],
    ["M9", 70.680, 217.800], ["M9", 70.680, 225.000], ["M9", 70.680, 232.200],
    ["M9", 69.640, 217.800], ["M9", 69.640, 225.000], ["M9", 69.640, 232.200],
    ["M9", 68.600, 217.800], ["M9", 68.600, 225.000], ["M9", 68.600, 232.200],
    ["M9", 67.560, 217.800], ["M9", 67.560, 225.000], ["M9", 67.560, 232.200],
    ["M9", 132.040, 67.800], ["M9", 132.040, 75.000], ["M9", 132.040, 82.200],
    ["M9", 131.000, 67.800], ["M9", 131.000, 75.000], ["M9", 131.000, 82.200],
    ["M9", 129.960, 67.800], ["M9", 129.960, 75.000], ["M9", 129.960, 82.200],
    ["M9", 128.920, 67.800], ["M9", 128.920, 75.000], ["M9", 128.920, 82.200],
    ["M9", 127.880, 67.800], ["M9", 127.880, 75.000], ["M9", 127.880, 82.200],
    ["M9", 126.840, 67.800], ["M9", 126.840, 75.000], ["M9", 126.840, 82.200],
    ["M9", 125.800, 67.800], ["M9", 125.800, 75.000], ["M9", 125.800, 82.200],
    ["M9", 124.760, 67.800], ["M9", 124.760, 75.000], ["M9", 124.760, 82.200],
    ["M9", 123.720, 67.800], ["M9", 123.720, 75.000], ["M9", 123.720, 82.200],
    ["M9", 122.680, 67.800], ["M9", 122.680, 75.000], ["M9", 122.680, 82.200],
    ["M9", 121.640, 67.800], ["M9", 121.640, 75.000], ["M9", 121.640, 82.200],
    ["M9", 120.600, 67.800], ["M9", 120.600, 75.000], ["M9", 120.600, 82.200],
    ["M9", 119.560, 67.800], ["M9", 119.560, 75.000], ["M9", 119.560, 82.200],
    ["M9", 118.520, 67.800], ["M9", 118.520, 75.000], ["M9", 118.520, 82.200],
    ["M9", 117.480, 67.800], ["M9", 117.480, 75.000], ["M9", 117.480, 82.200],
    ["M9", 132.040, 167.800], ["M9", 132.040, 175.000], ["M9", 132.040, 182.200],
    ["M9", 131.000, 167.800], ["M9", 131.000, 175.000], ["M9", 131.000, 182.200],
    ["M9", 129.960, 167.800], ["M9", 129.960, 175.000], ["M9", 129.960, 182.200],
    ["M9", 128.920, 167.800], ["M9", 128.920, 175.000], ["M9", 128.920, 182.200],
    ["M9", 127.880, 167.800], ["M9", 127.880, 175.000], ["M9", 127.880, 182.200],
    ["M9", 126.840, 167.800], ["M9", 126.840, 175.000], ["M9", 126.840, 182.200],
    ["M9", 125.800, 167.800], ["M9", 125.800, 175.000], ["M9", 125.800, 182.200],
    ["M9", 124.760, 167.800], ["M9", 124.760, 175.000], ["M9", 124.760, 182.200],
    ["M9", 123.720, 167.800], ["M9", 123.720, 175.000], ["M9", 123.720, 182.200],
    ["M9", 122.680, 167.800], ["M9", 122.680, 175.000], ["M9", 122.680, 182.200],
    ["M9", 121.640, 167.800], ["M9", 121.640, 175.000], ["M9", 121.640, 182.200],
    ["M9", 120.600, 167.800], ["M9", 120.600, 175.000], ["M9", 120.600, 182.200],
    ["M9", 119.560, 167.800], ["M9", 119.560, 175.000], ["M9", 119.560, 182.200],
    ["M9", 118.520, 167.800], ["M9", 118.520, 175.000], ["M9", 118.520, 182.200],
    ["M9", 117.480, 167.800], ["M9", 117.480, 175.000], ["M9", 117.480, 182.200],
    ["M9", 183.000, 17.800], ["M9", 183.000, 25.000], ["M9", 183.000, 32.200],
    ["M9", 181.960, 17.800], ["M9", 181.960, 25.000], ["M9", 181.960, 32.200],
    ["M9", 180.920, 17.800], ["M9", 180.920, 25.000], ["M9", 180.920, 32.200],
    ["M9", 179.880, 17.800], ["M9", 179.880, 25.000], ["M9", 179.880, 32.200],
    ["M9", 178.840, 17.800], ["M9", 178.840, 25.000], ["M9", 178.840, 32.200],
    ["M9", 177.800, 17.800], ["M9", 177.800, 25.000], ["M9", 177.800, 32.200],
    ["M9", 176.760, 17.800], ["M9", 176.760, 25.000], ["M9", 176.760, 32.200],
    ["M9", 175.720, 17.800], ["M9", 175.720, 25.000], ["M9", 175.720, 32.200],
    ["M9", 174.680, 17.800], ["M9", 174.680, 25.000], ["M9", 174.680, 32.200],
    ["M9", 173.640, 17.800], ["M9", 173.640, 25.000], ["M9", 173.640, 32.200],
    ["M9", 172.600, 17.800], ["M9", 172.600, 25.000], ["M9", 172.600, 32.200],
    ["M9", 171.560, 17.800], ["M9", 171.560, 25.000], ["M9", 171.560, 32.200],
    ["M9", 170.520, 17.800], ["M9", 170.520, 25.000], ["M9", 170.520, 32.200],
    ["M9", 169.480, 17.800], ["M9", 169.480, 25.000], ["M9", 169.480, 32.200],
    ["M9", 168.440, 17.800], ["M9", 168.440, 25.000], ["M9", 168.440, 32.200],
    ["M9", 167.400, 17.800], ["M9", 167.400, 25.000], ["M9", 167.400, 32.200],
    ["M9", 183.000, 117.800], ["M9", 183.000, 118.428], ["M9", 183.000, 119.056],
    ["M9", 181.960, 117.800], ["M9", 181.960, 118.428], ["M9", 181.960, 119.056],
    ["M9", 180.920, 117.800], ["M9", 180.920, 118.428], ["M9", 180.920, 119.056],
    ["M9", 179.880, 117.800], ["M9", 179.880, 118.428], ["M9", 179.880, 119.056],
    ["M9", 178.840, 117.800], ["M9", 178.840, 118.428], ["M9", 178.840, 119.056],
    ["M9", 177.800, 117.800], ["M9", 177.800, 118.428], ["M9", 177.800, 119.056],
    ["M9", 176.760, 117.800], ["M9", 176.760, 125.000], ["M9", 176.760, 132.200],
    ["M9", 175.720, 117.800], ["M9", 175.720, 125.000], ["M9", 175.720, 132.200],
    ["M9", 174.680, 117.800], ["M9", 174.680, 125.000], ["M9", 174.680, 132.200],
    ["M9", 173.640, 117.800], ["M9", 173.640, 125.000], ["M9", 173.640, 132.200],
    ["M9", 172.600, 117.800], ["M9", 172.600, 125.000], ["M9", 172.600, 132.200],
    ["M9", 171.560, 117.800], ["M9", 171.560, 125.000], ["M9", 171.560, 132.200],
    ["M9", 170.520, 117.800], ["M9", 170.520, 125.000], ["M9", 170.520, 132.200],
    ["M9", 169.480, 117.800], ["M9", 169.480, 125.000], ["M9", 169.480, 132.200],
    ["M9", 168.440, 117.800], ["M9", 168.440, 125.000], ["M9", 168.440, 132.200],
    ["M9", 167.400, 117.800], ["M9", 167.400, 125.000], ["M9", 167.400, 132.200],
    ["M9", 176.760, 217.800], ["M9", 176.760, 225.000], ["M9", 176.760, 232.200],
    ["M9", 175.720, 217.800], ["M9", 175.720, 225.000], ["M9", 175.720, 232.200],
    ["M9", 174.680, 217.800], ["M9", 174.680, 225.000], ["M9", 174.680, 232.200],
    ["M9", 173.640, 217.800], ["M9", 173.640, 225.000], ["M9", 173.640, 232.200],
    ["M9", 172.600, 217.800], ["M9", 172.600, 225.000], ["M9", 172.600, 232.200],
    ["M9", 171.560, 217.800], ["M9", 171.560, 225.000], ["M9", 171.560, 232.200],
    ["M9", 170.520, 217.800], ["M9", 170.520, 225.000], ["M9", 170.520, 232.200],
    ["M9", 169.480, 217.800], ["M9", 169.480, 225.000], ["M9", 169.480, 232.200],
    ["M9", 168.440, 217.800], ["M9", 168.440, 225.000], ["M9", 168.440, 232.200],
    ["M9", 167.400, 217.800], ["M9", 167.400, 225.000], ["M9", 167.400, 232.200],
    ["M9", 232.920, 67.800], ["M9", 232.920, 75.000], ["M9", 232.920, 82.200],
    ["M9", 231.880, 67.800], ["M9", 231.880, 75.000], ["M9", 231.880, 82.200],
    ["M9", 230.840, 67.800], ["M9", 230.840, 75.000], ["M9", 230.840, 82.200],
    ["M9", 229.800, 67.800], ["M9", 229.800, 75.000], ["M9", 229.800, 82.200],
    ["M9", 228.760, 67.800], ["M9", 228.760, 75.000], ["M9", 228.760, 82.200],
    ["M9", 227.720, 67.800], ["M9", 227.720, 75.000], ["M9", 227.720, 82.200],
    ["M9", 226.680, 67.800], ["M9", 226.680, 75.000], ["M9", 226.680, 82.200],
    ["M9", 225.640, 67.800], ["M9", 225.640, 75.000], ["M9", 225.640, 82.200],
    ["M9", 224.600, 67.800], ["M9", 224.600, 75.000], ["M9", 224.600, 82.200],
    ["M9", 223.560, 67.800], ["M9", 223.560, 75.000], ["M9", 223.560, 82.200],
    ["M9", 222.520, 67.800], ["M9", 222.520, 75.000], ["M9", 222.520, 82.200],
    ["M9", 221.480, 67.800], ["M9", 221.480, 75.000], ["M9", 221.480, 82.200],
    ["M9", 220.440, 67.800], ["M9", 220.440, 75.000], ["M9", 220.440, 82.200],
    ["M9", 219.400, 67.800], ["M9", 219.400, 75.000], ["M9", 219.400, 82.200],
    ["M9", 218.360, 67.800], ["M9", 218.360, 75.000], ["M9", 218.360, 82.200],
    ["M9", 217.320, 67.800], ["M9", 217.320, 75.000], ["M9", 217.320, 82.200],
    ["M9", 282.840, 17.800], ["M9", 282.840, 25.000], ["M9", 282.840, 32.200],
    ["M9", 281.800, 17.800], ["M9", 281.800, 25.000], ["M9", 281.800, 32.200],
    ["M9", 280.760, 17.800], ["M9", 280.760, 25.000], ["M9", 280.760, 32.200],
    ["M9", 279.720, 17.800], ["M9", 279.720, 25.000], ["M9", 279.720, 32.200],
    ["M9", 278.680, 17.800], ["M9", 278.680, 25.000], ["M9", 278.680, 32.200],
    ["M9", 277.640, 17.800], ["M9", 277.640, 25.000], ["M9", 277.640, 32.200],
    ["M9", 276.600, 17.800], ["M9", 276.600, 25.000], ["M9", 276.600, 32.200],
    ["M9", 275.560, 17.800], ["M9", 275.560, 25.000], ["M9", 275.560, 32.200],
    ["M9", 274.520, 17.800], ["M9", 274.520, 25.000], ["M9", 274.520, 32.200],
    ["M9", 273.480, 17.800], ["M9", 273.480, 25.000], ["M9", 273.480, 32.200],
    ["M9", 272.440, 17.800], ["M9", 272.440, 25.000], ["M9", 272.440, 32.200],
    ["M9", 271.400, 17.800], ["M9", 271.400, 25.000], ["M9", 271.400, 32.200],
    ["M9", 270.360, 17.800], ["M9", 270.360, 25.000], ["M9", 270.360, 32.200],
    ["M9", 269.320, 17.800], ["M9", 269.320, 25.000], ["M9", 269.320, 32.200],
    ["M9", 268.280, 17.800], ["M9", 268.280, 25.000], ["M9", 268.280, 32.200],
    ["M9", 267.240, 17.800], ["M9", 267.240, 25.000], ["M9", 267.240, 32.200],
    ["M9", 282.840, 117.800], ["M9", 282.840, 118.428], ["M9", 282.840, 119.056],
    ["M9", 281.800, 117.800], ["M9", 281.800, 118.428], ["M9", 281.800, 119.056],
    ["M9", 280.760, 117.800], ["M9", 280.760, 118.428], ["M9", 280.760, 119.056],
    ["M9", 279.720, 117.800], ["M9", 279.720, 118.428], ["M9", 279.720, 119.056],
    ["M9", 278.680, 117.800], ["M9", 278.680, 118.428], ["M9", 278.680, 119.056],
    ["M9", 277.640, 117.800], ["M9", 277.640, 118.428], ["M9", 277.640, 119.056],
    ["M9", 276.600, 117.800], ["M9", 276.600, 118.428], ["M9", 276.600, 119.056],
    ["M9", 275.560, 117.800], ["M9", 275.560, 118.428], ["M9", 275.560, 119.056],
    ["M9", 274.520, 117.800], ["M9", 274.520, 118.428], ["M9", 274.520, 119.056],
    ["M9", 273.480, 117.800], ["M9", 273.480, 118.428], ["M9", 273.480, 119.056],
    ["M9", 272.440, 117.800], ["M9", 272.440, 118.428], ["M9", 272.440, 119.056],
    ["M9", 271.400, 117.800], ["M9", 271.400, 118.428], ["M9", 271.400, 119.056],
    ["M9", 270.360, 117.800], ["M9", 270.360, 118.428], ["M9", 270.360, 119.056],
    ["M9", 269.320, 117.800], ["M9", 269.320, 118.428], ["M9", 269.320, 119.056],
    ["M9", 268.280, 117.800], ["M9", 268.280, 118.428], ["M9", 268.280, 119.056],
    ["M9", 267.240, 117.800], ["M9", 267.240, 118.428], ["M9", 267.240, 119.056],
]
