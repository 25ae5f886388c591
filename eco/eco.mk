# FUNCTIONAL ECO 1
# The frozen release's RTL and scripts build its layouts unchanged. The ECO applies eco/rtl.patch and eco/bench.patch to
# a copy, synthesizes the patched RTL, and edits each grade's signed-off database (flow/eco1.tcl), which then gets one
# repair round on its extracted parasitics (flow/eco.tcl, with the ECO's hold margin). Every result lands in a build
# folder of its own, which its sign-off configuration names.
.PHONY: eco1-source eco1-bench eco1-synth eco1-layout eco1-handoff eco1-checks eco1-signoff-grade eco1-release-grade \
        eco1-frozen eco1-frozen-check eco1-frozen-update

ECO1_NAME    = $(NAME)_eco1
ECO1_CONFIG  = signoff/$(ECO1_NAME).toml
ECO1_COPY    = build/eco1/source
ECO1_SOURCE  = $(PROJECT_DIR)/$(ECO1_COPY)
ECO1_BUILD   = $(PROJECT_DIR)/build/$(ECO1_NAME)
ECO1_RTL     = $(addprefix $(ECO1_SOURCE)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
ECO1_SYNTH   = $(ECO1_BUILD)/results/asap7/needlefish/base/1_2_yosys.v
ECO1_EDITED  = $(ECO1_BUILD)/results/asap7/needlefish/eco1_edit
ECO1_RESULTS = $(ECO1_BUILD)/results/asap7/needlefish/eco1
ECO1_REPORTS = $(ECO1_BUILD)/reports/asap7/needlefish
ECO1_STAMPS  = $(ECO1_BUILD)/stamps
ECO1_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DESIGN) WORK_HOME=$(ECO1_BUILD) \
               $(PNR_MAKE_VARS)

# The repair round holds FF hold to this margin (ps) on extraction, so that sign-off finds at least 10 ps: a block's
# hold reads 4 to 6 ps worse inside a flat top than alone, and the release runs found sign-off within 1 ps of the flow.
ECO1_HOLD_MARGIN = 12

# PATCHED COPY
$(ECO1_SOURCE)/.applied: eco/rtl.patch eco/bench.patch $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) design.json design_1g.json \
                         scripts/eco_design.py
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb design.json design_1g.json $(ECO1_SOURCE)/
	patch -s -p1 -d $(ECO1_SOURCE) < eco/rtl.patch
	patch -s -p1 -d $(ECO1_SOURCE) < eco/bench.patch
	python3 scripts/eco_design.py $(ECO1_SOURCE) $(ECO1_COPY)
	touch $@

eco1-source: $(ECO1_SOURCE)/.applied

# The patched copy's bench on its RTL, as CI runs it.
eco1-bench: $(ECO1_SOURCE)/.applied
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench --out build/signoff/$(ECO1_NAME)-bench -j $(TOOL_THREADS)

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO1_SOURCE)/.applied
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_BUILD) RTL_FILES="$(ECO1_RTL)" flow-synth

# LAYOUT
# The edits follow from both netlists; the edit round routes only what it touched, and the repair round repairs
# slew, setup at SS and hold at FF on its extraction.
ECO1_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*) \
               $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Witness states, where a grade's layout has one: register states in which an equivalence check found the ECO's
# edits apart from the patched synthesis, so that the cone search sees them (scripts/eco_cones.py, eco_witness.py).
# The 1 GHz grade's edits of run 023 tapped a net for the enable of update stage 0's clock gate that matched the
# patched net in every random state but one where some 40 register bits meet.
ECO1_WITNESS = $(if $(filter 1g,$(GRADE)),$(PROJECT_DIR)/eco/eco1_1g_witness.json)

$(ECO1_STAMPS)/eco1.sums: $(STAMPS)/eco.done eco1-synth FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call input_sums,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO1_SYNTH) $(PROJECT_DIR)/scripts/eco_cones.py \
	  $(PROJECT_DIR)/flow/eco1.tcl $(PROJECT_DIR)/flow/eco.tcl $(FINAL_SCRIPTS) $(ECO1_WITNESS),$(STAGE_VARS) $(ECO1_HOLD_MARGIN))

$(ECO1_STAMPS)/eco1.done: $(ECO1_STAMPS)/eco1.sums
	@mkdir -p $(ECO1_EDITED) $(ECO1_RESULTS) $(ECO1_REPORTS)/eco1_edit $(ECO1_REPORTS)/eco1
	python3 $(PROJECT_DIR)/scripts/eco_cones.py --layout $(ECO_RESULTS)/6_final.v --patched $(ECO1_SYNTH) \
	  --liberty $(ECO1_LIBERTY) --edits $(ECO1_BUILD)/eco1_edits.tcl --report $(ECO1_REPORTS)/eco1_edit/eco1_cones.txt \
	  $(if $(ECO1_WITNESS),--witness $(ECO1_WITNESS))
	rm -f $(ECO1_EDITED)/5_route.odb $(ECO1_RESULTS)/5_route.odb
	env ECO_SOURCE=$(ECO_RESULTS) ECO_EDITS=$(ECO1_BUILD)/eco1_edits.tcl SCAN_REPORT_SOURCE=$(REPORTS)/scan_chains.txt \
	  $(ECO1_ORFS) FLOW_VARIANT=eco1_edit RUN_SCRIPT=$(PROJECT_DIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_eco1 run
	test -f $(ECO1_EDITED)/5_route.odb
	$(ECO1_ORFS) FLOW_VARIANT=eco1_edit do-finish
	env ECO_SOURCE=$(ECO1_EDITED) $(ECO1_ORFS) FLOW_VARIANT=eco1 HOLD_SLACK_MARGIN=$(ECO1_HOLD_MARGIN) \
	  RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	test -f $(ECO1_RESULTS)/5_route.odb
	cd $(ECO1_BUILD) && DB_FILE=$(ECO1_RESULTS)/5_route.odb DEF_FILE=$(ECO1_RESULTS)/5_route.def \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/write_def.tcl > $(ECO1_BUILD)/logs/asap7/needlefish/eco1/5_route_def.log 2>&1
	cp $(ECO1_REPORTS)/eco1_edit/scan_chains.txt $(ECO1_REPORTS)/eco1/scan_chains.txt
	$(ECO1_ORFS) FLOW_VARIANT=eco1 do-finish
	$(ECO1_ORFS) FLOW_VARIANT=eco1 do-gds
	@cat $(ECO1_REPORTS)/eco1_edit/eco1_summary.txt $(ECO1_REPORTS)/eco1/final_summary.txt
	@touch $@

eco1-layout: $(ECO1_STAMPS)/eco1.done

# HAND-OFF VIEWS
# The frozen release's rules, pointed at the ECO's layout, which they take as built. The abstract is held to the frozen
# release's of the grade.
ECO1_VIEW_VARS = FLOW_BUILD=$(ECO1_BUILD) ECO_RESULTS=$(ECO1_RESULTS) HANDOFF_DONE=$(ECO1_RESULTS)/6_final.gds \
  HANDOFF_LOGS=$(ECO1_BUILD)/logs/asap7/needlefish/eco1 REFERENCE_LEF=$(FLOW_BUILD)/handoff/needlefish.lef

eco1-handoff: $(ECO1_STAMPS)/eco1.done
	$(MAKE) --no-print-directory $(ECO1_VIEW_VARS) ECO_ORFS="$(ECO1_ORFS) FLOW_VARIANT=eco1" handoff

# OWN CHECKS
# Those of the frozen release on the ECO's layout, the four-state run on the patched copy, the scan shift through the
# chains that the new registers joined, the filter's hit flag proof, and the frozen exceptions against this build.
eco1-checks: $(ECO1_STAMPS)/eco1.done eco1-frozen-check
	$(MAKE) --no-print-directory CHECK_RESULTS=$(ECO1_RESULTS) flow-check-clock flow-check-bands flow-check-vt
	$(MAKE) --no-print-directory SIM_RTL_DIR=$(ECO1_COPY)/rtl SIM_BUILD=build/tb/$(ECO1_NAME) \
	  SIM_BENCH="$(ECO1_COPY)/tb/needlefish_model.sv $(ECO1_COPY)/tb/needlefish_tb.sv" xcheck
	$(MAKE) --no-print-directory SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_REPORT=$(ECO1_REPORTS)/eco1/scan_chains.txt \
	  SCAN_BUILD=build/scan/$(ECO1_NAME) scan-shift
	$(MAKE) --no-print-directory FILTER_NETLIST=$(ECO1_RESULTS)/6_final.v filter-hit-proof

# SIGN-OFF
eco1-signoff-grade: eco1-layout eco1-handoff eco1-checks
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(TOOL_THREADS)

eco1-release-grade: eco1-layout eco1-handoff eco1-checks
	$(SIGNOFF) run $(ECO1_CONFIG) --release -j $(TOOL_THREADS)

# FROZEN EXCEPTIONS
# The start cells that the ECO removed or moved, and its new registers, as the configuration's frozen exceptions. The
# committed file must equal the one that this build gives; make eco1-frozen-update writes it after a change.
ECO1_FROZEN       = signoff/$(ECO1_NAME)_frozen.toml
ECO1_FROZEN_BUILT = $(ECO1_BUILD)/frozen.toml
ECO1_NEW_REGISTERS = gen_bank*.u_bank.forced_q* u_update.walker_losses_q*

$(ECO1_FROZEN_BUILT): $(ECO1_STAMPS)/eco1.done scripts/eco_changes.py
	python3 scripts/eco_changes.py --start $(ECO_RESULTS)/6_final.def --final $(ECO1_RESULTS)/6_final.def \
	  --summary $(ECO1_REPORTS)/eco1/eco1_changes.txt --frozen $@ --registers $(ECO1_NEW_REGISTERS)

eco1-frozen: $(ECO1_FROZEN_BUILT)

eco1-frozen-check: $(ECO1_FROZEN_BUILT)
	@cmp -s $< $(ECO1_FROZEN) || (echo "eco1: $(ECO1_FROZEN) differs from this build's exceptions ($<)"; exit 1)

eco1-frozen-update: $(ECO1_FROZEN_BUILT)
	cp $< $(ECO1_FROZEN)
