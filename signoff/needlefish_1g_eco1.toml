include = ["signoff/needlefish_1g_eco1.limits.toml", "signoff/needlefish_layout.toml", "signoff/needlefish_common.toml", "signoff/needlefish_1g_eco1_frozen.toml"]
design = "build/eco1/source/design_1g.json"

# Functional ECO 1 on the signed-off layout of release 1.1: the patched copy's design and bench, the patched RTL's
# synthesis, and the ECO's layout, which make signoff fills; -D layout=... judges another.
[vars]
layout = "build/needlefish_1g_eco1"
start = "build/needlefish_1g"

[files]
synth = "$layout/results/asap7/needlefish/base/1_2_yosys.v"
def = "$layout/results/asap7/needlefish/eco1/6_final.def"
gds = "$layout/results/asap7/needlefish/eco1/6_final.gds"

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
# As for the release 1.1 layout that the ECO starts from.
[power]
macro_mw.fakeram_256x64 = 1.88

# FROZEN
# The release 1.1 layout. Pins, their order, the outline, the placement and the clock tree stay. The exceptions, in a
# generated file beside this one, are the cells that the patch leaves without a load, the cells that repair resized and
# the legalizer moved, and the registers that the patch adds to the clock tree.
[frozen]
start = "$start/results/asap7/needlefish/eco/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the gates that its new logic replaces and adds 22 registers; the hold round resizes cells in place"

# TARGETS OF THE ECO
[[goal]]
figure = "bench_walker_wait_max"
max = 8
