# EQUIVALENCE
# Included by the top Makefile after flow/flow.mk. Alone, it brings in the
# flow itself: make -f tools/equivalence.mk equiv-place FLOW_BUILD=build/verify
EQUIV_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ifndef STAMPS
include $(dir $(EQUIV_MAKEFILE))../flow/flow.mk
endif

EQUIV_EXE     ?= eqcheck
EQUIV_TOP     ?= needlefish
EQUIV_CLOCKS  ?= clk
EQUIV_BUDGET  ?= 600
EQUIV_JOB      = $(TOOLS_DIR)/equivalence_job.tcl
EQUIV_NETLIST_SCRIPT = $(TOOLS_DIR)/equivalence_netlist.tcl

# The checker refuses a path through a symbolic link, and build/ is one.
EQUIV_DIR := $(shell realpath -m $(FLOW_BUILD))/equiv

# LIBRARIES
# Slow corner of every Vt that the layout may use, then the macros.
EQUIV_VTS    ?= LVT SLVT
EQUIV_MACROS ?= fakeram_256x64 fakeregfile_128x64
EQUIV_LIBS = $(foreach vt,$(EQUIV_VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
             $(foreach macro,$(EQUIV_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equiv-synth equiv-place equiv-place-bad equiv-final equiv-final-bad

# PLACED NETLIST
$(EQUIV_DIR)/netlists/3_place_functional.v: $(STAMPS)/place.done $(EQUIV_NETLIST_SCRIPT)
	mkdir -p $(@D)
	cd $(FLOW_BUILD) && DB_FILE=$(RESULTS)/3_place.odb NETLIST=$(@D)/3_place.v FUNCTIONAL_NETLIST=$@ \
	  SCAN_OUTPUTS='scan_out*' $(PNR_CMD) $(EQUIV_NETLIST_SCRIPT) > $(@D)/3_place.log 2>&1 || (tail -20 $(@D)/3_place.log; exit 1)

# One gate changed: the output buffer of req_valid becomes an inverter.
$(EQUIV_DIR)/netlists/3_place_bad.v: $(EQUIV_DIR)/netlists/3_place_functional.v
	awk '/\.Y\(req_valid\)\);/ { sub(/BUF/, "INV", previous) } NR > 1 { print previous } { previous = $$0 } END { print previous }' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# FINAL NETLIST
# The routed layout's netlist, for the register-by-register comparison with the RTL that stands in where sign-off's
# rtl item is open.
EQUIV_FINAL_DB ?= $(FLOW_BUILD)/results/asap7/needlefish/eco/6_final.odb

$(EQUIV_DIR)/netlists/6_final_functional.v: $(EQUIV_FINAL_DB) $(EQUIV_NETLIST_SCRIPT)
	mkdir -p $(@D)
	cd $(FLOW_BUILD) && DB_FILE=$(abspath $(EQUIV_FINAL_DB)) NETLIST=$(@D)/6_final.v FUNCTIONAL_NETLIST=$@ \
	  SCAN_OUTPUTS='scan_out*' $(PNR_CMD) $(EQUIV_NETLIST_SCRIPT) > $(@D)/6_final.log 2>&1 || (tail -20 $(@D)/6_final.log; exit 1)

$(EQUIV_DIR)/netlists/6_final_bad.v: $(EQUIV_DIR)/netlists/6_final_functional.v
	awk '/\.Y\(req_valid\)\);/ { sub(/BUF/, "INV", previous) } NR > 1 { print previous } { previous = $$0 } END { print previous }' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# CHECKS
# Each check runs in its own real folder with every input one folder below,
# as the checker demands. The synthesized netlist keeps the scan outputs tied
# low, as the RTL does. The layout drives them from the chains, so the placed
# checks leave them out of both designs and hold scan_en low.
$(EQUIV_DIR)/synth/status: EQUIV_NETLIST = $(RESULTS)/1_2_yosys.v
$(EQUIV_DIR)/synth/status: $(STAMPS)/synth.done

$(EQUIV_DIR)/place/status: EQUIV_NETLIST = $(EQUIV_DIR)/netlists/3_place_functional.v
$(EQUIV_DIR)/place/status: EQUIV_REF_FLAGS = --remove-port scan_out
$(EQUIV_DIR)/place/status: EQUIV_HELD = scan_en=0
$(EQUIV_DIR)/place/status: $(EQUIV_DIR)/netlists/3_place_functional.v

$(EQUIV_DIR)/place-bad/status: EQUIV_NETLIST = $(EQUIV_DIR)/netlists/3_place_bad.v
$(EQUIV_DIR)/place-bad/status: EQUIV_REF_FLAGS = --remove-port scan_out
$(EQUIV_DIR)/place-bad/status: EQUIV_HELD = scan_en=0
$(EQUIV_DIR)/place-bad/status: $(EQUIV_DIR)/netlists/3_place_bad.v

$(EQUIV_DIR)/final/status: EQUIV_NETLIST = $(EQUIV_DIR)/netlists/6_final_functional.v
$(EQUIV_DIR)/final/status: EQUIV_REF_FLAGS = --remove-port scan_out
$(EQUIV_DIR)/final/status: EQUIV_HELD = scan_en=0
$(EQUIV_DIR)/final/status: $(EQUIV_DIR)/netlists/6_final_functional.v

$(EQUIV_DIR)/final-bad/status: EQUIV_NETLIST = $(EQUIV_DIR)/netlists/6_final_bad.v
$(EQUIV_DIR)/final-bad/status: EQUIV_REF_FLAGS = --remove-port scan_out
$(EQUIV_DIR)/final-bad/status: EQUIV_HELD = scan_en=0
$(EQUIV_DIR)/final-bad/status: $(EQUIV_DIR)/netlists/6_final_bad.v

# The status file holds the exit code, so that a target can ask for a pass or
# for a refusal. Exit 2 (no answer) can hide a real fault and never passes.
# A check reruns when its inputs change, or once its folder is deleted.
$(EQUIV_DIR)/%/status: $(RTL_FILES) $(EQUIV_JOB) $(EQUIV_MAKEFILE)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTH_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(EQUIV_REF_FLAGS) --threads $(TOOL_THREADS) \
	  -o $(@D)/in/ref.v --findings $(@D)/in/ref.findings $(RTL_FILES) > $(@D)/ref.log 2>&1 || (tail -20 $(@D)/ref.log; exit 1)
	cp $(EQUIV_NETLIST) $(@D)/in/net.v
	cp -r $(FLOW_BUILD)/synth_stages $(@D)/in/stages
	tclsh $(EQUIV_JOB) -top $(EQUIV_TOP) -clocks "$(EQUIV_CLOCKS)" -held "$(EQUIV_HELD)" -threads $(TOOL_THREADS) \
	  -budget $(EQUIV_BUDGET) -findings $(@D)/in/ref.findings -libs "$(EQUIV_LIBS)" > $(@D)/job.yaml
	cd $(@D) && start=$$(date +%s) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > status.new; } && \
	  echo $$(( $$(date +%s) - start )) > seconds && mv status.new status

equiv_verdict = @echo "equiv-$(1): exit $$(cat $<) in $$(cat $(<D)/seconds) s"; grep -h 'Verdict:' $(<D)/eqcheck.out | sed 's/^.*Verdict: //'; \
	test "$$(cat $<)" = $(2)

# TARGETS
equiv-synth: $(EQUIV_DIR)/synth/status ; $(call equiv_verdict,synth,0)

equiv-place: $(EQUIV_DIR)/place/status ; $(call equiv_verdict,place,0)

# Passes only when the checker finds the difference (exit 1).
equiv-place-bad: $(EQUIV_DIR)/place-bad/status ; $(call equiv_verdict,place-bad,1)

equiv-final: $(EQUIV_DIR)/final/status ; $(call equiv_verdict,final,0)

equiv-final-bad: $(EQUIV_DIR)/final-bad/status ; $(call equiv_verdict,final-bad,1)
