# B0 REVISION
# The 850 MHz block rebuilt in full from the RTL with functional ECO 1's and ECO 2's patches and B0's own (the port
# clock gates of the two-port memories), on the block's frozen outline (GRADE=b0, flow/b0.mk). The frozen RTL and the
# released configurations' scripts stay as they are; the patched copy is made the way the derivative's is.
.PHONY: b0-source b0-bench b0-checks b0-xcheck b0-memory-feeds b0-memory-feeds-bad b0-cosim-gate-bad \
        b0-equiv-gate-bad b0-abstract b0-abstract-bad b0-memory-power b0-memory-power-bad

B0_NAME   = needlefish_b0
B0_CONFIG = signoff/$(B0_NAME).toml
B0_COPY   = build/b0/source
B0_SOURCE = $(PROJECT_DIR)/$(B0_COPY)
B0_BUILD  = $(PROJECT_DIR)/build/$(B0_NAME)
B0_RTL    = $(addprefix $(B0_SOURCE)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

# PATCHED COPY
# ECO 1's RTL and bench patches, ECO 2's, then B0's RTL patch.
$(B0_SOURCE)/.applied: eco/rtl.patch eco/bench.patch eco/eco2_rtl.patch eco/eco2_bench.patch eco/b0_rtl.patch \
                       $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json design_1g.json scripts/eco_design.py
	rm -rf $(B0_SOURCE)
	mkdir -p $(B0_SOURCE)
	cp -r rtl tb design.json design_1g.json $(B0_SOURCE)/
	patch -s -p1 -d $(B0_SOURCE) < eco/rtl.patch
	patch -s -p1 -d $(B0_SOURCE) < eco/bench.patch
	patch -s -p1 -d $(B0_SOURCE) < eco/eco2_rtl.patch
	patch -s -p1 -d $(B0_SOURCE) < eco/eco2_bench.patch
	patch -s -p1 -d $(B0_SOURCE) < eco/b0_rtl.patch
	python3 scripts/eco_design.py $(B0_SOURCE) $(B0_COPY)
	touch $@

b0-source: $(B0_SOURCE)/.applied

# The patched copy's bench on its RTL.
b0-bench: $(B0_SOURCE)/.applied
	$(SIGNOFF) run $(B0_CONFIG) --only lock,design,bench --out build/signoff/$(B0_NAME)-bench -j $(TOOL_THREADS)

ifeq ($(GRADE),b0)
# OWN CHECKS
# The four-state reset run on the patched copy; the memory clock feeds of the final layout, and the same check refusing
# the layout with filter memory 0's read gate moved onto a register's clock net; the lockstep runs of the patched RTL and
# the routed netlist, and the routed netlist's equivalence with the patched RTL, each also refusing the netlist whose
# filter memory 0 read gate takes filter memory 1's read enable.
b0-xcheck: $(B0_SOURCE)/.applied
	$(MAKE) --no-print-directory SIM_RTL_DIR=$(B0_COPY)/rtl SIM_BUILD=build/tb/$(B0_NAME) \
	  SIM_BENCH="$(B0_COPY)/tb/needlefish_model.sv $(B0_COPY)/tb/needlefish_tb.sv" xcheck

B0_FEED_SETTINGS = $(shell sed -n 's/^export \(MEMORY_[A-Z_]*\) *= *\([0-9.]*\)$$/\1=\2/p' $(PROJECT_DIR)/flow/b0.mk)
B0_FEEDS = env PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(PROJECT_DIR)/flow NEEDLEFISH_SDC=$(NEEDLEFISH_SDC) \
  $(B0_FEED_SETTINGS) ANALYSIS_DB=$(ECO_RESULTS)/6_final.odb \
  ANALYSIS_SPEF=$(ECO_RESULTS)/6_final.spef ANALYSIS_CORNER=SS SIGNOFF_MODE=func \
  $(PNR_CMD) $(PROJECT_DIR)/scripts/check_memory_feeds.tcl
B0_BAD_GATE = u_filter.gen_macro\[0\].u_memory.u_read_gate.u_cell

b0-memory-feeds: $(STAMPS)/eco.done
	$(B0_FEEDS)

b0-memory-feeds-bad: $(STAMPS)/eco.done
	mkdir -p $(CHECK_BAD)
	env BAD_GATE='$(B0_BAD_GATE)' $(B0_FEEDS) > $(CHECK_BAD)/memory_feeds.txt; status=$$?; cat $(CHECK_BAD)/memory_feeds.txt; \
	  [ $$status -ne 0 ] && grep -q '^FAIL  .*u_filter.gen_macro.*0.*u_memory.u_read_gate.u_cell hangs on a leaf' $(CHECK_BAD)/memory_feeds.txt

B0_COSIM_VARS = COSIM_RTL_DIR=$(B0_COPY)/rtl COSIM_NETLIST=$(ECO_RESULTS)/6_final.v COSIM_BUILD=build/cosim/$(B0_NAME) \
  COSIM_BENCH="$(B0_COPY)/tb/needlefish_model.sv $(B0_COPY)/tb/needlefish_tb.sv" \
  COSIM_RUNS="workload config reset ordering conflict stall single_stream random-1 random-2 walker_wait update_first update_first_workload"
B0_GATE_BAD = $(PROJECT_DIR)/build/cosim/$(B0_NAME)-gate-bad

b0-cosim-gate-bad: $(B0_SOURCE)/.applied
	mkdir -p $(B0_GATE_BAD)
	python3 tests/cosim/swap_gate_enable.py $(ECO_RESULTS)/6_final.v $(B0_GATE_BAD)/6_final.v
	! $(MAKE) --no-print-directory $(B0_COSIM_VARS) COSIM_NETLIST=$(B0_GATE_BAD)/6_final.v COSIM_BUILD=$(B0_GATE_BAD)/cosim \
	  COSIM_RUNS=workload cosim > $(B0_GATE_BAD)/cosim.txt 2>&1
	grep -m 3 '^ERROR cosim' $(B0_GATE_BAD)/cosim/logs/workload.log
	@echo "b0-cosim-gate-bad: the netlist with filter memory 0's read gate on memory 1's enable failed, as expected"

# The routed netlist's equivalence with the patched RTL is equiv-final; its bad case here swaps the gate's enable in the
# functional netlist that equiv-final compares.
$(EQUIV_DIR)/netlists/6_final_gate_bad.v: $(EQUIV_DIR)/netlists/6_final_functional.v tests/cosim/swap_gate_enable.py
	python3 tests/cosim/swap_gate_enable.py $< $@

$(EQUIV_DIR)/final-gate-bad/status: EQUIV_NETLIST = $(EQUIV_DIR)/netlists/6_final_gate_bad.v
$(EQUIV_DIR)/final-gate-bad/status: EQUIV_REF_FLAGS = --remove-port scan_out
$(EQUIV_DIR)/final-gate-bad/status: EQUIV_HELD = scan_en=0
$(EQUIV_DIR)/final-gate-bad/status: $(EQUIV_DIR)/netlists/6_final_gate_bad.v

b0-equiv-gate-bad: $(EQUIV_DIR)/final-gate-bad/status ; $(call equiv_verdict,final-gate-bad,1)

# The equivalence checker gives no answer on the swapped enable (exit 2 after 519 s at its 600 s budget, and after
# 917 s at 1,800 s, finding no relation between the registers), so b0-equiv-gate-bad fails; it runs after sign-off in
# make signoff and make release, and the lockstep runs carry that case.
b0-checks: $(STAMPS)/eco.done b0-xcheck b0-memory-feeds b0-memory-feeds-bad
	$(MAKE) --no-print-directory $(B0_COSIM_VARS) cosim cosim-bad
	$(MAKE) --no-print-directory b0-cosim-gate-bad

# MEMORY POWER AGAINST THE ESTIMATES
# After sign-off: every memory's own figure in the workload plus its kind's adder must reach the specification's
# estimate, so that the power figure and the drop analysis carry no memory below it. The bad case drops the two-port
# memories' adder and must be refused.
B0_POWER_TSV   = build/signoff/$(B0_NAME)/power/instances.tsv
B0_ESTIMATES   = --estimate "pattern banks=4.0" --estimate "region memories=3.0" --estimate "filter memories=2.5"
B0_POWER_CHECK = python3 scripts/power_groups.py $(B0_POWER_TSV) $(B0_ESTIMATES)

b0-memory-power:
	$(B0_POWER_CHECK) --config $(B0_CONFIG)

b0-memory-power-bad:
	mkdir -p $(CHECK_BAD)
	grep -v '^macro_mw.fakeregfile_128x64' $(B0_CONFIG) > $(CHECK_BAD)/no_adder.toml
	! cmp -s $(B0_CONFIG) $(CHECK_BAD)/no_adder.toml
	! $(B0_POWER_CHECK) --config $(CHECK_BAD)/no_adder.toml > $(CHECK_BAD)/memory_power.txt
	grep 'BELOW' $(CHECK_BAD)/memory_power.txt | head -3

# ABSTRACT AGAINST THE BLOCK'S
# B0 must drop into needlefish_eco1's place at the top: its abstract's pins and blockages are held to that layout's
# abstract, which the 850 MHz chain builds. The bad case moves one pin of B0's abstract by one track.
B0_REFERENCE_LEF = $(PROJECT_DIR)/build/needlefish_eco1/handoff/needlefish.lef

b0-abstract b0-abstract-bad: REFERENCE_LEF = $(B0_REFERENCE_LEF)

b0-abstract: handoff
	@test -f $(B0_REFERENCE_LEF) || { echo "b0-abstract: no abstract $(B0_REFERENCE_LEF) to hold B0's to"; exit 1; }
	LEF_FILE=$(HANDOFF)/needlefish.lef SDC_FILES="$(HANDOFF_SDCS)" $(CHECK_ABSTRACT) | tee $(FLOW_BUILD)/abstract_check.txt
	@grep -q '^pass  grade/pins' $(FLOW_BUILD)/abstract_check.txt && grep -q '^pass  grade/obstructions' $(FLOW_BUILD)/abstract_check.txt

b0-abstract-bad: handoff
	mkdir -p $(CHECK_BAD)
	awk '/^  PIN ev0_data\[0\]$$/ { pin = 1 } pin && /^ *RECT / && !done { $$3 = sprintf("%.3f", $$3 + 0.216); $$5 = sprintf("%.3f", $$5 + 0.216); done = 1 } { print }' \
	  $(HANDOFF)/needlefish.lef > $(CHECK_BAD)/needlefish.lef
	! cmp -s $(HANDOFF)/needlefish.lef $(CHECK_BAD)/needlefish.lef
	LEF_FILE=$(CHECK_BAD)/needlefish.lef SDC_FILES="$(HANDOFF_SDCS)" \
	  $(CHECK_ABSTRACT) | $(CHECK_REFUSED) > $(CHECK_BAD)/abstract.txt; status=$$?; cat $(CHECK_BAD)/abstract.txt; \
	  [ $$status -eq 0 ] && grep -q '^FAIL  grade/pins' $(CHECK_BAD)/abstract.txt

# ECO 2'S RATE ON B0'S NETLIST
# The workload with CONTROL bit 1 set over seeds 1 to 22, the patched RTL and B0's routed netlist in lockstep, each rate
# judged against 0.9 on both ports (about half a minute a seed).
.PHONY: b0-rate-seeds
B0_RATE_BUILD = $(PROJECT_DIR)/build/cosim/$(B0_NAME)-rates
b0-rate-seeds: $(B0_SOURCE)/.applied
	rm -rf $(B0_RATE_BUILD)
	-$(MAKE) --no-print-directory $(B0_COSIM_VARS) COSIM_BUILD=$(B0_RATE_BUILD) \
	  COSIM_RUNS="$(foreach seed,$(ECO2_SEEDS),update_first_workload-$(seed))" cosim
	awk -v floor=0.9 -v suffix=_update_first -v judge=1 -f scripts/eco2_rates.awk \
	  $(foreach seed,$(ECO2_SEEDS),$(B0_RATE_BUILD)/logs/update_first_workload-$(seed).log)

# PICTURE
# B0's routed layout with its M7 bands, for the README (doc/layout_b0.png).
.PHONY: b0-picture-to-doc
b0-picture-to-doc: flow-routed-picture
	cp $(ROUTED_PICTURE) $(PROJECT_DIR)/doc/layout_b0.png
endif
