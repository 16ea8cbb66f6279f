include = "signoff/ldpc_engine.limits.toml"
design = "design.json"

# The flow writes under build/ unless make is given another BUILD.
[vars]
build = "build"

[files]
synth = "$build/synth/ldpc_engine.v"
def = "$build/final/ldpc_engine.def"
gds = "$build/final/ldpc_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ldpc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_engine.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# POWER
[power]
workload = "test=workload"
