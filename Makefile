PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF     ?= signoff
CONFIG       = signoff/needlefish.toml
FLOW_BUILD  ?= $(PROJECT_DIR)/build/needlefish

.PHONY: all ci bench sim model synth floorplan place layout picture check-floorplan early signoff help

all: place

include flow/flow.mk
include tools/sim.mk
-include tools/eqcheck.mk
-include model/model.mk

# FUNCTION
# The testbench on the RTL, as sign-off runs it.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Both simulators, every run.
sim: bench-verilator bench-sim

# LAYOUT
synth: flow-synth
floorplan: flow-floorplan
place: flow-place
picture: flow-picture
check-floorplan: flow-check

# EARLY SIGN-OFF
# Constraints and taps of the placed design, in every mode and corner.
early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/early

# CI
# What every landing runs: the bench, the flow through placement with its checks, equivalence of the placed netlist, and
# the early sign-off run.
ci: bench place flow-check check-floorplan-bad equiv-place early
