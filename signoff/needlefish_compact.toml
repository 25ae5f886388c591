include = ["signoff/needlefish_compact.limits.toml", "signoff/needlefish_common.toml", "signoff/needlefish_compact_power.toml"]
design = "build/eco1/source/design.json"

# The compact derivative: release 1.2's function (the patched copy's design and bench) through a full build of its own on
# the smaller outline. make GRADE=compact signoff-grade fills the build folder; -D layout=... judges another.
[vars]
layout = "build/needlefish_compact"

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
# As for the block at 850 MHz: a pattern bank is taken at 4.0 mW, of which its Liberty gives 2.42 mW in the workload, so
# 1.58 mW is added; the 128x64 memories' Liberty already gives more than their 3.0 mW.
[power]
macro_mw.fakeram_256x64 = 1.58

# HOLD MARGIN
# FF hold of at least 10 ps in both modes, as for functional ECO 1: a flat top reads a block's hold 4 to 6 ps worse than
# the block alone.
[[goal]]
figure = "hold_slack_ns"
min = 0.010
