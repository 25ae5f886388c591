PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF     ?= signoff
CONFIG       = signoff/needlefish.toml
FLOW_BUILD  ?= $(PROJECT_DIR)/build/needlefish

.PHONY: all ci bench function sim synth floorplan place picture routed-picture routed-picture-to-doc check-floorplan \
        layout signoff release

all: place

include flow/flow.mk
include tools/sim.mk
-include tools/equivalence.mk
-include model/model.mk
-include flow/analysis.mk

# FUNCTION
# The testbench on the RTL, as sign-off runs it; function adds coverage and mutants.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(TOOL_THREADS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(TOOL_THREADS)

# Both simulators, every run.
sim: bench-verilator bench-sim

# LAYOUT
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
picture: flow-picture
check-floorplan: flow-check

# The routed picture is drawn into the build folder, and only the second target puts it into the README.
routed-picture: flow-routed-picture
routed-picture-to-doc: flow-routed-picture
	cp $(ROUTED_PICTURE) $(PROJECT_DIR)/doc/layout.png

# CI
# What every landing runs: the bench with coverage and mutants, the bench at 12 pattern banks, the flow through placement with its checks,
# equivalence of the placed netlist, and the early sign-off run.
ci: function bench-12 place flow-check check-floorplan-bad check-outline-bad equiv-place early

# SIGN-OFF
# Rebuilds the level from the RTL to GDS with its ECO stage and hand-off views, runs the project's own checks on the final
# layout (clock skew and slew, the M7 bands, the Vt mix, the four-state reset run, the scan shift through every chain), then
# the sign-off command.
layout: flow-eco handoff

FINAL_CHECKS = flow-check-clock flow-check-bands flow-check-vt xcheck scan-shift
signoff: layout $(FINAL_CHECKS)
	$(SIGNOFF) run $(CONFIG) -j $(TOOL_THREADS)

# RELEASE
# The same build and checks, then the sign-off command with its release bars: every check runs, an open item fails, and
# mutants are counted by the design's own bench alone.
release: layout $(FINAL_CHECKS)
	$(SIGNOFF) run $(CONFIG) --release -j $(TOOL_THREADS)
