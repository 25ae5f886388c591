include = ["signoff/needlefish_compact_eco2.limits.toml", "signoff/needlefish_common.toml", "signoff/needlefish_compact_power.toml"]
design = "build/eco2/source/design.json"

# Functional ECO 2 on the compact derivative's signed-off layout: the patched copy's design and bench, the patched
# RTL's synthesis, and the metal-only ECO layout, which make GRADE=compact eco2-layout fills; -D layout=... judges
# another.
[vars]
layout = "build/needlefish_compact_eco2"
start = "build/needlefish_compact"

[files]
synth = "$layout/results/asap7/needlefish/base/1_2_yosys.v"
def = "$layout/results/asap7/needlefish/eco2/6_final.def"
gds = "$layout/results/asap7/needlefish/eco2/6_final.gds"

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
# As for the derivative that the ECO starts from.
[power]
macro_mw.fakeram_256x64 = 1.58

# HOLD MARGIN
# FF hold of at least 10 ps in both modes, as for the derivative.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# FROZEN
# The derivative's signed-off layout. A metal-only change: every cell, fill cell and tap keeps its master and place
# (base_layers), and the pins, their order and the outline stay. The wires and vias of M7 and above, with the V6 cuts
# under them, are left alone; the change draws only on M1 to M6 and V1 to V5.
[frozen]
start = "$start/results/asap7/needlefish/eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "spare cells take the change; only the wiring of M1 to M6 changes"
