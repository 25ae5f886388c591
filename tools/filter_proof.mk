# FILTER HIT PROOF
# Included by the top Makefile after flow/flow.mk. Alone, it brings in the flow settings:
# make -f tools/filter_proof.mk filter-hit-proof FILTER_NETLIST=build/needlefish_eco1/results/asap7/needlefish/eco1/6_final.v
FILTER_PROOF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef STAMPS
include $(dir $(FILTER_PROOF_MAKEFILE))../flow/flow.mk
endif

EQUIV_EXE ?= eqcheck

FILTER_NETLIST   ?= $(FLOW_BUILD)/results/asap7/needlefish/eco/6_final.v
FILTER_REFERENCE ?= $(PROJECT_DIR)/tests/filter_hit_reference.sv
FILTER_PACKAGE    = $(PROJECT_DIR)/rtl/needlefish_pkg.sv
FILTER_CUT        = $(PROJECT_DIR)/scripts/extract_cone.py

# The checker refuses a path through a symbolic link, and build/ is one.
FILTER_PROOF_DIR ?= $(shell realpath -m $(dir $(FILTER_NETLIST)))/filter_hit_proof

# LIBRARIES
# Every Vt that the layout may use, and the macros, whose outputs end a cone.
FILTER_VTS    ?= LVT SLVT
FILTER_MACROS ?= fakeram_256x64 fakeregfile_128x64
FILTER_LIBS = $(foreach vt,$(FILTER_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
              $(foreach macro,$(FILTER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
filter_empty :=
filter_space := $(filter_empty) $(filter_empty)
filter_comma := ,
FILTER_LIB_LIST = [$(subst $(filter_space),$(filter_comma) ,$(foreach lib,$(FILTER_LIBS),'$(lib)'))]

# CONES
# The data inputs of both hit flags and the enable of the filter's control clock gate, which
# clocks them. Cells are found by register and instance name.
FILTER_CONES = 'filter_hit_next[0]=u_filter.filter_hit_q[0]/D' \
               'filter_hit_next[1]=u_filter.filter_hit_q[1]/D' \
               'control_enable=u_filter.u_control_gate.u_cell/ENA'

.PHONY: filter-hit-proof filter-hit-proof-bad

# The cut is purely combinational, so the job pairs no registers and needs no clock.
# Exit 0 alone passes. A refusal (3) or no answer (2) fails like a difference.
filter-hit-proof:
	@test -f $(FILTER_NETLIST) || { echo "filter-hit-proof: FAIL, no netlist $(FILTER_NETLIST)"; exit 1; }
	@rm -rf $(FILTER_PROOF_DIR) && mkdir -p $(FILTER_PROOF_DIR)/in
	@start=$$(date +%s); \
	python3 $(FILTER_CUT) --netlist $(FILTER_NETLIST) $(addprefix --lib ,$(FILTER_LIBS)) \
	  --module filter_hit_cone --scope u_filter $(addprefix --cone ,$(FILTER_CONES)) \
	  -o $(FILTER_PROOF_DIR)/in/cone.v --summary $(FILTER_PROOF_DIR)/cones.txt || \
	  { echo "filter-hit-proof: FAIL, the cones could not be cut from $(FILTER_NETLIST)"; exit 1; }; \
	$(SYNTH_EXE) ref --top filter_hit_reference -o $(FILTER_PROOF_DIR)/in/ref.v \
	  --findings $(FILTER_PROOF_DIR)/in/ref.findings $(FILTER_PACKAGE) $(FILTER_REFERENCE) > $(FILTER_PROOF_DIR)/ref.log 2>&1 || \
	  { tail -20 $(FILTER_PROOF_DIR)/ref.log; echo "filter-hit-proof: FAIL, no reference from $(FILTER_REFERENCE)"; exit 1; }; \
	{ echo "input_paths: ['in/ref.v', 'in/cone.v']"; \
	  echo "verilog_design1_top: 'filter_hit_reference'"; \
	  echo "verilog_design2_top: 'filter_hit_cone'"; \
	  echo "liberty_files: $(FILTER_LIB_LIST)"; \
	  echo "registers: paired"; \
	  echo "coarse_cells: true"; \
	  echo "golden_x: free"; \
	  echo "threads: 3"; \
	  echo "budget_wall_s: 60"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(FILTER_PROOF_DIR)/job.yaml; \
	cd $(FILTER_PROOF_DIR) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }; \
	status=$$(cat status); \
	grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: /filter-hit-proof: /'; \
	grep -h 'diagnosis:' eqcheck.out | sed 's/^.*diagnosis: /  /' | head -n 6; \
	if [ "$$status" = 0 ]; then \
	  echo "filter-hit-proof: PASS, $(FILTER_NETLIST) equals $(notdir $(FILTER_REFERENCE)) in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "filter-hit-proof: FAIL (exit $$status), $(FILTER_NETLIST) against $(notdir $(FILTER_REFERENCE)), see $(FILTER_PROOF_DIR)/eqcheck.out"; \
	  exit 1; \
	fi

# BAD INPUT
# The reference with the two row halves of tag memory 0 swapped must be found unequal (exit 1).
FILTER_BAD_DIR = $(FILTER_PROOF_DIR)_bad
FILTER_BAD_REFERENCE = $(FILTER_BAD_DIR)/reference/filter_hit_reference.sv

filter-hit-proof-bad:
	rm -rf $(FILTER_BAD_DIR) && mkdir -p $(dir $(FILTER_BAD_REFERENCE))
	sed -E '/assign read_data\[0\]/,/;/ { s/\[63:32\]/[HIGH]/; s/\[31:0\]/[63:32]/; s/\[HIGH\]/[31:0]/ }' \
	  $(FILTER_REFERENCE) > $(FILTER_BAD_REFERENCE)
	@test "$$(diff $(FILTER_REFERENCE) $(FILTER_BAD_REFERENCE) | grep -c '^>')" = 2 || \
	  { echo "filter-hit-proof-bad: no read_data[0] halves to swap in $(FILTER_REFERENCE)"; exit 1; }
	! $(MAKE) --no-print-directory -f $(FILTER_PROOF_MAKEFILE) filter-hit-proof FILTER_NETLIST=$(FILTER_NETLIST) \
	  FILTER_REFERENCE=$(FILTER_BAD_REFERENCE) FILTER_PROOF_DIR=$(FILTER_BAD_DIR)/proof FLOW_BUILD=$(FLOW_BUILD)
	@test "$$(cat $(FILTER_BAD_DIR)/proof/status)" = 1 || \
	  { echo "filter-hit-proof-bad: FAIL, the swapped reference ended with exit $$(cat $(FILTER_BAD_DIR)/proof/status), not a difference"; exit 1; }
	@echo "filter-hit-proof-bad: the reference with swapped read halves was found unequal, as expected"
