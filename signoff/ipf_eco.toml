include = "signoff/ipf.limits.toml"
design = "build/eco/src/design.json"

# The layout folder and the frozen start can be pointed elsewhere (-D layout=..., -D frozen_start=...).
[vars]
layout = "build/eco_backend"
frozen_start = "build/backend/final.odb"

[files]
synth = "build/eco/synth/ipf.v"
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
model = ["build/eco/src/models/fakeram_256x64.v"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, but no register takes write data above bit 7, and addresses are of whole words, so reg_addr[1:0] is ignored (interface specification, Register port)"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# FROZEN DATABASE
# The change goes in on the routed frozen block, so its ports, pin shapes,
# pin order, outline and every start cell's place must survive. Placement
# also holds the 21 macros where they stand, since no figure of the run
# gives macro moves alone.
[frozen]
start = "$frozen_start"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "netlist and logic are left out because the change adds registers and gates and rewires the return-stack and register read cones; clock_tree because the new parity flip-flops join the existing top-entry gates and the counter joins the core clock; base_layers because new cells need base layers"

# OWN TARGETS OF THE CHANGE
# At most 3% of the frozen block's standard-cell instances may change. The
# frozen check counts added, removed and resized cells, and the share is
# taken of the cells placed in the final layout.
[[goal]]
figure = "changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized) * 100.0 / placed_cells"
max = 3.0

[power]
workload = "test=workload"
# Feed points of the frozen grid, which the change leaves as it is.
sources.VDD = [
    ["M9", 33.200, 17.000], ["M9", 33.200, 25.000], ["M9", 33.200, 33.000],
    ["M9", 33.200, 117.000], ["M9", 33.200, 125.000], ["M9", 33.200, 133.000],
    ["M9", 81.200, 67.000], ["M9", 81.200, 75.000], ["M9", 81.200, 83.000],
    ["M9", 81.200, 167.000], ["M9", 81.200, 175.000], ["M9", 81.200, 183.000],
    ["M9", 129.200, 17.000], ["M9", 129.200, 25.000], ["M9", 129.200, 33.000],
    ["M9", 129.200, 117.000], ["M9", 129.200, 125.000], ["M9", 129.200, 133.000],
    ["M9", 177.200, 67.000], ["M9", 177.200, 75.000], ["M9", 177.200, 83.000],
    ["M9", 177.200, 167.000], ["M9", 177.200, 175.000], ["M9", 177.200, 183.000],
    ["M9", 225.200, 17.000], ["M9", 225.200, 25.000], ["M9", 225.200, 33.000],
    ["M9", 273.200, 67.000], ["M9", 273.200, 75.000], ["M9", 273.200, 83.000],
]
sources.VSS = [
    ["M9", 30.000, 67.000], ["M9", 30.000, 75.000], ["M9", 30.000, 83.000],
    ["M9", 30.000, 167.000], ["M9", 30.000, 175.000], ["M9", 30.000, 183.000],
    ["M9", 78.000, 17.000], ["M9", 78.000, 25.000], ["M9", 78.000, 33.000],
    ["M9", 78.000, 117.000], ["M9", 78.000, 125.000], ["M9", 78.000, 133.000],
    ["M9", 78.000, 217.000], ["M9", 78.000, 225.000], ["M9", 78.000, 233.000],
    ["M9", 126.000, 67.000], ["M9", 126.000, 75.000], ["M9", 126.000, 83.000],
    ["M9", 126.000, 167.000], ["M9", 126.000, 175.000], ["M9", 126.000, 183.000],
    ["M9", 174.000, 17.000], ["M9", 174.000, 25.000], ["M9", 174.000, 33.000],
    ["M9", 174.000, 117.000], ["M9", 174.000, 125.000], ["M9", 174.000, 133.000],
    ["M9", 174.000, 217.000], ["M9", 174.000, 225.000], ["M9", 174.000, 233.000],
    ["M9", 222.000, 67.000], ["M9", 222.000, 75.000], ["M9", 222.000, 83.000],
    ["M9", 270.000, 17.000], ["M9", 270.000, 25.000], ["M9", 270.000, 33.000],
]
