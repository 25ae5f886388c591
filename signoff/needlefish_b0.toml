include = ["signoff/needlefish_b0.limits.toml", "signoff/needlefish_layout.toml", "signoff/needlefish_common.toml"]
design = "build/b0/source/design.json"

# The B0 revision of the 850 MHz block: the patched copy's design and bench (functional ECO 1's, ECO 2's and B0's own
# patches), built in full on the block's outline. make GRADE=b0 signoff-grade fills the build folder; -D layout=...
# judges another.
[vars]
layout = "build/needlefish_b0"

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
# Every memory is carried at no less than the specification's estimate for it: 4.0 mW a pattern bank, 3.0 mW a region
# memory, 2.5 mW a filter memory. The adder is one value a macro kind, added to every instance of it, so it covers the
# largest shortfall of any instance of the kind. In the workload each bank's Liberty gives 2.42 mW (largest shortfall
# 1.579 mW). The gated two-port memories give 1.907 to 2.129 mW (region) and 2.112 to 2.118 mW (filter), so region
# memory 3 sets their adder (3.0 - 1.907 = 1.093 mW). The specification's section on the B0 revision lists each
# instance; make GRADE=b0 b0-memory-power holds every run to these figures.
[power]
macro_mw.fakeram_256x64 = 1.58
macro_mw.fakeregfile_128x64 = 1.10
