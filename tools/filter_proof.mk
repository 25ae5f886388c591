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

# NETLIST CONES AND JOB
# Both proofs cut the same cones into $(1)/in/cone.v. The cut is purely combinational, so the
# job pairs no registers and needs no clock.
filter_cut_cones = python3 $(FILTER_CUT) --netlist $(FILTER_NETLIST) $(addprefix --lib ,$(FILTER_LIBS)) \
  --module filter_hit_cone --scope u_filter $(addprefix --cone ,$(FILTER_CONES)) \
  -o $(1)/in/cone.v --summary $(1)/cones.txt

filter_job = { echo "input_paths: ['in/$(2)', 'in/cone.v']"; \
  echo "verilog_design1_top: '$(3)'"; \
  echo "verilog_design2_top: 'filter_hit_cone'"; \
  echo "liberty_files: $(FILTER_LIB_LIST)"; \
  echo "registers: paired"; \
  echo "coarse_cells: true"; \
  echo "golden_x: free"; \
  echo "threads: 3"; \
  echo "budget_wall_s: 60"; \
  echo "report_json: report.json"; \
  echo "log_file: eqcheck.log"; } > $(1)/job.yaml

# Runs the job in $(1) and prints check $(2)'s verdict against $(3). Exit 0 alone passes; a
# refusal (3) or no answer (2) fails like a difference.
filter_verdict = cd $(1) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status; }; \
  status=$$(cat status); \
  grep -h 'Verdict:' eqcheck.out | sed 's/^.*Verdict: /$(2): /'; \
  grep -h 'diagnosis:' eqcheck.out | sed 's/^.*diagnosis: /  /' | head -n 6; \
  if [ "$$status" = 0 ]; then \
    echo "$(2): PASS, $(FILTER_NETLIST) equals $(3) in $$(( $$(date +%s) - start )) s"; \
  else \
    echo "$(2): FAIL (exit $$status), $(FILTER_NETLIST) against $(3), see $(1)/eqcheck.out"; \
    exit 1; \
  fi

.PHONY: filter-hit-proof filter-hit-proof-bad filter-hit-rtl-proof filter-hit-rtl-proof-bad

filter-hit-proof:
	@test -f $(FILTER_NETLIST) || { echo "filter-hit-proof: FAIL, no netlist $(FILTER_NETLIST)"; exit 1; }
	@rm -rf $(FILTER_PROOF_DIR) && mkdir -p $(FILTER_PROOF_DIR)/in
	@start=$$(date +%s); \
	$(call filter_cut_cones,$(FILTER_PROOF_DIR)) || \
	  { echo "filter-hit-proof: FAIL, the cones could not be cut from $(FILTER_NETLIST)"; exit 1; }; \
	$(SYNTH_EXE) ref --top filter_hit_reference -o $(FILTER_PROOF_DIR)/in/ref.v \
	  --findings $(FILTER_PROOF_DIR)/in/ref.findings $(FILTER_PACKAGE) $(FILTER_REFERENCE) > $(FILTER_PROOF_DIR)/ref.log 2>&1 || \
	  { tail -20 $(FILTER_PROOF_DIR)/ref.log; echo "filter-hit-proof: FAIL, no reference from $(FILTER_REFERENCE)"; exit 1; }; \
	$(call filter_job,$(FILTER_PROOF_DIR),ref.v,filter_hit_reference); \
	$(call filter_verdict,$(FILTER_PROOF_DIR),filter-hit-proof,$(notdir $(FILTER_REFERENCE)))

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

# RTL PROOF
# The golden side is page_filter's own RTL, cut by synthesis at every register of the filter and its
# two tag memories, with the macros and clock gate cells removed so that their outputs become inputs.
# The wrapper only renames the cut's ports to the leaves of the netlist cones.
FILTER_RTL_DIR       ?= $(PROJECT_DIR)/rtl
FILTER_RTL_CUT        = $(PROJECT_DIR)/scripts/filter_rtl_cut.tcl
FILTER_RTL_WRAPPER    = $(PROJECT_DIR)/tests/filter_hit_rtl.v
FILTER_RTL_FILES      = needlefish_pkg.sv clock_gate.sv sram_2p_256x32.sv page_filter.sv
FILTER_RTL_PROOF_DIR ?= $(shell realpath -m $(dir $(FILTER_NETLIST)))/filter_hit_rtl_proof
FILTER_YOSYS         ?= yosys

# A cone input that the wrapper leaves open is refused as undriven (exit 4), which fails too.
filter-hit-rtl-proof:
	@test -f $(FILTER_NETLIST) || { echo "filter-hit-rtl-proof: FAIL, no netlist $(FILTER_NETLIST)"; exit 1; }
	@for file in $(FILTER_RTL_FILES); do test -f $(FILTER_RTL_DIR)/$$file || \
	  { echo "filter-hit-rtl-proof: FAIL, no $$file in $(FILTER_RTL_DIR)"; exit 1; }; done
	@rm -rf $(FILTER_RTL_PROOF_DIR) && mkdir -p $(FILTER_RTL_PROOF_DIR)/in
	@start=$$(date +%s); \
	$(call filter_cut_cones,$(FILTER_RTL_PROOF_DIR)) || \
	  { echo "filter-hit-rtl-proof: FAIL, the cones could not be cut from $(FILTER_NETLIST)"; exit 1; }; \
	FILTER_CUT_RTL="$(abspath $(addprefix $(FILTER_RTL_DIR)/,$(FILTER_RTL_FILES)))" FILTER_CUT_LIBS="$(FILTER_LIBS)" FILTER_CUT_WRAPPER=$(FILTER_RTL_WRAPPER) \
	  FILTER_CUT_OUTPUT=$(FILTER_RTL_PROOF_DIR)/rtl_cut.v FILTER_GOLDEN_OUTPUT=$(FILTER_RTL_PROOF_DIR)/in/rtl.v \
	  $(FILTER_YOSYS) -q -l $(FILTER_RTL_PROOF_DIR)/yosys.log -c $(FILTER_RTL_CUT) > /dev/null 2>&1 || \
	  { tail -20 $(FILTER_RTL_PROOF_DIR)/yosys.log; echo "filter-hit-rtl-proof: FAIL, no cut of the RTL in $(FILTER_RTL_DIR)"; exit 1; }; \
	grep -E '^ *(input|output) ' $(FILTER_RTL_PROOF_DIR)/rtl_cut.v > $(FILTER_RTL_PROOF_DIR)/cut_ports.txt; \
	$(call filter_job,$(FILTER_RTL_PROOF_DIR),rtl.v,filter_hit_rtl); \
	$(call filter_verdict,$(FILTER_RTL_PROOF_DIR),filter-hit-rtl-proof,the RTL in $(FILTER_RTL_DIR))

# RTL BAD INPUT
# An RTL copy whose tag memory returns the other half of the macro row must be found unequal (exit 1).
FILTER_RTL_BAD_DIR = $(FILTER_RTL_PROOF_DIR)_bad
FILTER_RTL_BAD_SOURCE = $(FILTER_RTL_BAD_DIR)/rtl
FILTER_RTL_BAD_MEMORY = $(FILTER_RTL_BAD_SOURCE)/sram_2p_256x32.sv

filter-hit-rtl-proof-bad:
	rm -rf $(FILTER_RTL_BAD_DIR) && mkdir -p $(FILTER_RTL_BAD_SOURCE)
	cp $(addprefix $(FILTER_RTL_DIR)/,$(FILTER_RTL_FILES)) $(FILTER_RTL_BAD_SOURCE)
	sed -i -E 's/^( *assign read_data = )read_half \?/\1!read_half ?/' $(FILTER_RTL_BAD_MEMORY)
	@test "$$(diff $(FILTER_RTL_DIR)/sram_2p_256x32.sv $(FILTER_RTL_BAD_MEMORY) | grep -c '^>')" = 1 || \
	  { echo "filter-hit-rtl-proof-bad: no read half select to invert in $(FILTER_RTL_DIR)/sram_2p_256x32.sv"; exit 1; }
	! $(MAKE) --no-print-directory -f $(FILTER_PROOF_MAKEFILE) filter-hit-rtl-proof FILTER_NETLIST=$(FILTER_NETLIST) \
	  FILTER_RTL_DIR=$(FILTER_RTL_BAD_SOURCE) FILTER_RTL_PROOF_DIR=$(FILTER_RTL_BAD_DIR)/proof FLOW_BUILD=$(FLOW_BUILD)
	@test "$$(cat $(FILTER_RTL_BAD_DIR)/proof/status)" = 1 || \
	  { echo "filter-hit-rtl-proof-bad: FAIL, the inverted half select ended with exit $$(cat $(FILTER_RTL_BAD_DIR)/proof/status), not a difference"; exit 1; }
	@echo "filter-hit-rtl-proof-bad: the RTL with an inverted read half select was found unequal, as expected"
