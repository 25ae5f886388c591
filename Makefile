PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF     ?= signoff

# GRADE
# One RTL, two speed grades in the same outline: the 850 MHz part (the default) and the 1 GHz grade (GRADE=1g). Each has
# its own sign-off configuration and build folder.
GRADE ?= 850
ifeq ($(GRADE),850)
NAME            = needlefish
CLOCK_PERIOD_PS = 1176
SIM_PERIOD_NS   = 1.1765
else ifeq ($(GRADE),1g)
NAME            = needlefish_1g
CLOCK_PERIOD_PS = 1000
SIM_PERIOD_NS   = 1.0
# The grade's abstract is held to the 850 MHz part's, which must be built first.
REFERENCE_LEF   = $(PROJECT_DIR)/build/needlefish/handoff/needlefish.lef
else
$(error GRADE is 850 or 1g, not $(GRADE))
endif
CONFIG      = signoff/$(NAME).toml
FLOW_BUILD ?= $(PROJECT_DIR)/build/$(NAME)
SCAN_BUILD ?= build/scan/$(NAME)
export CLOCK_PERIOD_PS

.PHONY: all ci bench function sim synth floorplan place picture routed-picture routed-picture-to-doc check-floorplan \
        layout signoff signoff-grade release release-grade

all: place

include flow/flow.mk
include tools/sim.mk
-include tools/equivalence.mk
-include tools/filter_proof.mk
include tests/counter.mk
include eco/eco.mk
-include model/model.mk
-include flow/analysis.mk

# FUNCTION
# The testbench on the RTL, as sign-off runs it; function adds coverage and mutants.
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/$(NAME)-bench -j $(TOOL_THREADS)

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/$(NAME)-function -j $(TOOL_THREADS)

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
# What every landing runs: the bench with coverage and mutants, the bench at 12 pattern banks, and for each grade the flow
# through placement with its checks, equivalence of the placed netlist, and the early sign-off run; then the patched copy
# of functional ECO 1 with its design and bench.
ci: function bench-12 place flow-check check-floorplan-bad check-outline-bad equiv-place early
	$(MAKE) --no-print-directory GRADE=1g place flow-check equiv-place early
	$(MAKE) --no-print-directory eco1-bench

# SIGN-OFF
# Rebuilds a grade from the RTL to GDS with its ECO stage and hand-off views, runs the project's own checks on the final
# layout (clock skew and slew, the M7 bands, the Vt mix, the four-state reset run, the scan shift through every chain, the
# proof of the filter's hit flags, which stands in for the sign-off item listed as a fault of the command), then
# the sign-off command. signoff and release do, for each grade in turn, release 1.1 and then functional ECO 1 on its
# layout with its views and the same checks, and fail if any fails.
layout: flow-eco handoff

FINAL_CHECKS = flow-check-clock flow-check-bands flow-check-vt xcheck scan-shift filter-hit-proof
signoff-grade: layout $(FINAL_CHECKS)
	$(SIGNOFF) run $(CONFIG) -j $(TOOL_THREADS)

both_grades = status=0; for grade in 850 1g; do for goal in $(1); do \
	  $(MAKE) --no-print-directory GRADE=$$grade $$goal || status=1; done; done; exit $$status

signoff:
	$(call both_grades,signoff-grade eco1-signoff-grade)

# RELEASE
# The same build and checks, then the sign-off command with its release bars: every check runs, an open item fails, and
# mutants are counted by the design's own bench alone.
release-grade: layout $(FINAL_CHECKS)
	$(SIGNOFF) run $(CONFIG) --release -j $(TOOL_THREADS)

release:
	$(call both_grades,release-grade eco1-release-grade)
