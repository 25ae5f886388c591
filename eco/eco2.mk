# FUNCTIONAL ECO 2
# CONTROL bit 1 (UPDATE_FIRST) on the compact derivative, as a metal-only change built from its spare cells. The patched
# copy takes functional ECO 1's patches and then ECO 2's; releases 1.1 to 1.3 build from the same files unchanged.
.PHONY: eco2-source eco2-bench eco2-synth eco2-picture eco2-handoff eco2-checks eco2-signoff-grade eco2-release-grade

ECO2_NAME    = needlefish_compact_eco2
ECO2_CONFIG  = signoff/$(ECO2_NAME).toml
ECO2_COPY    = build/eco2/source
ECO2_SOURCE  = $(PROJECT_DIR)/$(ECO2_COPY)
ECO2_BUILD   = $(PROJECT_DIR)/build/$(ECO2_NAME)
ECO2_RTL     = $(addprefix $(ECO2_SOURCE)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
ECO2_SYNTH   = $(ECO2_BUILD)/results/asap7/needlefish/base/1_2_yosys.v

# PATCHED COPY
$(ECO2_SOURCE)/.applied: eco/rtl.patch eco/bench.patch eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch) \
                         $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json design_1g.json scripts/eco_design.py
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb design.json design_1g.json $(ECO2_SOURCE)/
	patch -s -p1 -d $(ECO2_SOURCE) < eco/rtl.patch
	patch -s -p1 -d $(ECO2_SOURCE) < eco/bench.patch
	patch -s -p1 -d $(ECO2_SOURCE) < eco/eco2_rtl.patch
	if [ -f eco/eco2_bench.patch ]; then patch -s -p1 -d $(ECO2_SOURCE) < eco/eco2_bench.patch; fi
	python3 scripts/eco_design.py $(ECO2_SOURCE) $(ECO2_COPY)
	touch $@

eco2-source: $(ECO2_SOURCE)/.applied

# The patched copy's bench on its RTL, as CI runs it.
eco2-bench: $(ECO2_SOURCE)/.applied
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench --out build/signoff/$(ECO2_NAME)-bench -j $(TOOL_THREADS)

# SYNTHESIS OF THE PATCHED RTL
# With the derivative's script and settings, which the layout was built from.
eco2-synth: $(ECO2_SOURCE)/.applied
	$(MAKE) --no-print-directory GRADE=compact FLOW_BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)" flow-synth

# LAYOUT
# A scripted stage on the derivative's signed-off database (its eco variant). Every cell keeps its master and place;
# the patch (eco/eco2_patch.tcl) takes spare gates and one spare flop off their tie nets, the new flop joins a chain, and
# only the nets whose pins changed are routed again. The report and GDS follow as for the derivative.
.PHONY: eco2-layout
ECO2_START    = $(PROJECT_DIR)/build/needlefish_compact/results/asap7/needlefish/eco
ECO2_CHAINS   = $(PROJECT_DIR)/build/needlefish_compact/reports/asap7/needlefish/base/scan_chains.txt
ECO2_RESULTS  = $(ECO2_BUILD)/results/asap7/needlefish/eco2
ECO2_REPORTS  = $(ECO2_BUILD)/reports/asap7/needlefish/eco2
ECO2_LOGS     = $(ECO2_BUILD)/logs/asap7/needlefish/eco2
ECO2_STAMPS   = $(ECO2_BUILD)/stamps
ECO2_ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/compact.mk \
                WORK_HOME=$(ECO2_BUILD) FLOW_VARIANT=eco2 $(PNR_MAKE_VARS)
ECO2_SCRIPTS  = $(PROJECT_DIR)/eco/eco2_patch.tcl $(PROJECT_DIR)/flow/eco2.tcl \
                $(addprefix $(PROJECT_DIR)/flow/,final_prepare.tcl final_timing.tcl compact.mk config.mk)

# The layers that the new wiring may use; the others keep their masks.
ECO2_LAYERS   = M2-M6

ifeq ($(GRADE),compact)
$(ECO2_STAMPS)/eco2.sums: $(STAMPS)/eco.done FORCE
	@mkdir -p $(ECO2_STAMPS)
	$(call input_sums,$(ECO2_START)/6_final.odb $(ECO2_START)/6_final.sdc $(ECO2_CHAINS) $(ECO2_SCRIPTS),$(PNR_MAKE_VARS) $(ECO2_LAYERS))

$(ECO2_STAMPS)/eco2.done: $(ECO2_STAMPS)/eco2.sums
	@mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	rm -f $(ECO2_RESULTS)/5_route.odb
	env ECO_SOURCE=$(ECO2_START) ECO_LAYERS=$(ECO2_LAYERS) ECO_PATCH=$(PROJECT_DIR)/eco/eco2_patch.tcl SCAN_REPORT_SOURCE=$(ECO2_CHAINS) \
	  $(ECO2_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco2.tcl RUN_LOG_NAME_STEM=5_eco2 run
	test -f $(ECO2_RESULTS)/5_route.odb
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc
	cd $(ECO2_BUILD) && DB_FILE=$(ECO2_RESULTS)/5_route.odb DEF_FILE=$(ECO2_RESULTS)/5_route.def \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/write_def.tcl > $(ECO2_LOGS)/5_route_def.log 2>&1
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds
	@cat $(ECO2_REPORTS)/eco2_summary.txt $(ECO2_REPORTS)/final_summary.txt
	@touch $@

eco2-layout: $(ECO2_STAMPS)/eco2.done

# HAND-OFF VIEWS
# The derivative's rules, pointed at the ECO's layout. The abstract is held to the derivative's.
ECO2_VIEW_VARS = FLOW_BUILD=$(ECO2_BUILD) ECO_RESULTS=$(ECO2_RESULTS) HANDOFF_DONE=$(ECO2_RESULTS)/6_final.gds \
  HANDOFF_LOGS=$(ECO2_LOGS) REFERENCE_LEF=$(FLOW_BUILD)/handoff/needlefish.lef

eco2-handoff: $(ECO2_STAMPS)/eco2.done
	$(MAKE) --no-print-directory $(ECO2_VIEW_VARS) ECO_ORFS="$(ECO2_ORFS)" handoff

# OWN CHECKS
# The derivative's checks on the ECO's layout, with the used spares (the stage's spares_used.txt) taken as logic: the
# clock tree with the new sink, the M7 bands, the Vt mix, the floorplan and scan check on the final DEF with its islands
# and tie nets, the utilization, the four-state reset run on the patched copy, the scan shift through every chain, the
# filter's hit flag proofs against the reference and against the patched RTL's cones, the bench's runs with the patched
# RTL and the routed netlist in lockstep (with its bad case), and the patched synthesis's equivalence with the patched
# RTL.
ECO2_CHECK_VARS = CHECK_RESULTS=$(ECO2_RESULTS) FLOW_BUILD=$(ECO2_BUILD)
ECO2_COSIM_VARS = COSIM_RTL_DIR=$(ECO2_COPY)/rtl COSIM_NETLIST=$(ECO2_RESULTS)/6_final.v COSIM_BUILD=build/cosim/$(ECO2_NAME) \
  COSIM_BENCH="$(ECO2_COPY)/tb/needlefish_model.sv $(ECO2_COPY)/tb/needlefish_tb.sv" \
  COSIM_RUNS="workload config reset ordering conflict stall single_stream random-1 random-2 walker_wait update_first update_first_workload"
eco2-checks: $(ECO2_STAMPS)/eco2.done
	env SPARE_USED=$(ECO2_REPORTS)/spares_used.txt $(MAKE) --no-print-directory $(ECO2_CHECK_VARS) \
	  flow-check-clock flow-check-bands flow-check-vt flow-check-final flow-utilization
	$(MAKE) --no-print-directory SIM_RTL_DIR=$(ECO2_COPY)/rtl SIM_BUILD=build/tb/$(ECO2_NAME) \
	  SIM_BENCH="$(ECO2_COPY)/tb/needlefish_model.sv $(ECO2_COPY)/tb/needlefish_tb.sv" xcheck
	$(MAKE) --no-print-directory SCAN_NETLIST=$(ECO2_RESULTS)/6_final.v SCAN_REPORT=$(ECO2_REPORTS)/scan_chains.txt \
	  SCAN_BUILD=build/scan/$(ECO2_NAME) scan-shift
	$(MAKE) --no-print-directory FILTER_NETLIST=$(ECO2_RESULTS)/6_final.v FILTER_RTL_DIR=$(ECO2_SOURCE)/rtl filter-hit-proof \
	  filter-hit-rtl-proof
	$(MAKE) --no-print-directory $(ECO2_COSIM_VARS) cosim cosim-bad
	$(MAKE) --no-print-directory eco2-equiv-synth

# The patched synthesis against the patched RTL with the equivalence checker. With sign-off's equiv item, which proves
# the routed netlist equal to that synthesis, it links the ECO's layout to its RTL.
.PHONY: eco2-equiv-synth
eco2-equiv-synth: $(ECO2_SOURCE)/.applied
	$(MAKE) --no-print-directory GRADE=compact FLOW_BUILD=$(ECO2_BUILD) RTL_FILES="$(ECO2_RTL)" equiv-synth

# PICTURES
# The whole die and the window around the change, with the used spares and the routed nets highlighted, drawn into the
# build folder; the run records take copies.
ECO2_PICTURES = $(ECO2_BUILD)/eco2_layout.png $(ECO2_BUILD)/eco2_window.png
$(ECO2_PICTURES) &: $(ECO2_STAMPS)/eco2.done $(PROJECT_DIR)/flow/eco2_picture.tcl
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO2_RESULTS)/6_final.def SPARE_USED=$(ECO2_REPORTS)/spares_used.txt \
	  NETS_ROUTED=$(ECO2_REPORTS)/nets_rerouted.txt IMAGE_FILE=$(ECO2_BUILD)/eco2_layout.png \
	  WINDOW_FILE=$(ECO2_BUILD)/eco2_window.png $(VIEWER_CMD) -gui $(PROJECT_DIR)/flow/eco2_picture.tcl \
	  > $(ECO2_LOGS)/eco2_picture.log 2>&1 || (tail -20 $(ECO2_LOGS)/eco2_picture.log; exit 1)

eco2-picture: $(ECO2_PICTURES)

# SIGN-OFF
eco2-signoff-grade: eco2-synth eco2-layout eco2-handoff eco2-checks
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(TOOL_THREADS)

eco2-release-grade: eco2-synth eco2-layout eco2-handoff eco2-checks
	$(SIGNOFF) run $(ECO2_CONFIG) --release -j $(TOOL_THREADS)
else
eco2-layout eco2-handoff eco2-checks eco2-picture eco2-signoff-grade eco2-release-grade:
	$(MAKE) --no-print-directory GRADE=compact $@
endif

# RATE SWEEP
include eco/eco2_seeds.mk
