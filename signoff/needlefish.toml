include = ["signoff/needlefish.limits.toml", "signoff/needlefish_layout.toml", "signoff/needlefish_common.toml"]
design = "design.json"

# The flow's build folder, which make signoff fills; -D layout=... judges another.
[vars]
layout = "build/needlefish"

[files]
synth = "$layout/results/asap7/needlefish/base/1_2_yosys.v"
def = "$layout/results/asap7/needlefish/eco/6_final.def"
gds = "$layout/results/asap7/needlefish/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/needlefish.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/needlefish.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

# MEMORY POWER
[power]
# A pattern bank is taken at 4.0 mW. Its Liberty gives 2.42 mW in the workload (run 003), so 1.58 mW is added. The 128x64
# memories are taken at 3.0 mW (the filter memories too), but their Liberty already gives 4.72 mW, so they stay at that.
macro_mw.fakeram_256x64 = 1.58
