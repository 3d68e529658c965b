include = "signoff/ipf.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ipf.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/ipf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipf_shift.sdc"]

# MACROS
# The kit ships no usable models for these three, so our own stand in.

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

[power]
workload = "test=workload"
