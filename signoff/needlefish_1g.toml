include = ["signoff/needlefish_1g.limits.toml", "signoff/needlefish_layout.toml", "signoff/needlefish_common.toml"]
design = "design_1g.json"

# The flow's build folder, which make signoff fills; -D layout=... judges another.
[vars]
layout = "build/needlefish_1g"

[files]
synth = "$layout/results/asap7/needlefish/base/1_2_yosys.v"
def = "$layout/results/asap7/needlefish/eco/6_final.def"
gds = "$layout/results/asap7/needlefish/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/needlefish.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/needlefish.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

# MEMORY POWER
# The memory estimates scale with the clock: 4.0, 3.0 and 2.5 mW at 850 MHz make 4.71 mW a pattern bank, 3.53 mW a 128x64
# memory and 2.94 mW a 256x32 filter memory at 1 GHz. In the workload at 1 GHz a bank's Liberty gives 2.83 mW (run 010), so
# 1.88 mW is added. A 128x64 memory's Liberty gives 5.53 mW, above both of its estimates, so nothing is added to it.
[power]
macro_mw.fakeram_256x64 = 1.88
