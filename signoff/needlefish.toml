include = "signoff/needlefish.limits.toml"
design = "design.json"

[files]
synth = "build/needlefish/results/asap7/needlefish/base/1_2_yosys.v"
def = "build/needlefish/results/asap7/needlefish/base/6_final.def"
gds = "build/needlefish/results/asap7/needlefish/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/needlefish.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/needlefish.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
