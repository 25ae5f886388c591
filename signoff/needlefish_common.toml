# Sections that every configuration of the block shares: the memories' models, the extra bench and the scan ports.

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# BENCHES
# The event counters past the carry out of their lower 16 bits, which the design's bench never reaches.
[[extra_bench]]
top = "counter_tb"
files = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_128x64.sv", "tests/counter_tb.sv"]
plusargs = ["+test=counters"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
