PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOOLS_DIR   ?= $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/needlefish
# The DEF step runs from inside the build folder, so a relative FLOW_BUILD
# (build/verify) is made absolute here.
override FLOW_BUILD := $(abspath $(FLOW_BUILD))
FLOW_DESIGN ?= $(PROJECT_DIR)/flow/config.mk
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
RESULTS     = $(FLOW_BUILD)/results/asap7/needlefish/base
REPORTS     = $(FLOW_BUILD)/reports/asap7/needlefish/base
LOGS        = $(FLOW_BUILD)/logs/asap7/needlefish/base
STAMPS      = $(FLOW_BUILD)/stamps

# INPUTS
# The RTL list comes from design.json where it exists, else every rtl/*.sv.
DESIGN_JSON = $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
else
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
NEEDLEFISH_SDC ?= $(PROJECT_DIR)/constraints/needlefish.sdc
SIGNOFF_HELPERS ?= /opt/signoff
CLOCK_PERIOD_PS ?= 1176
export NEEDLEFISH_SDC CLOCK_PERIOD_PS

# FLOW_EXTRA names what a configuration adds to every stage's inputs: the
# settings that it includes and its own hooks.
FLOW_EXTRA ?=
FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl scan_swap.tcl macros.tcl bands.tcl pdn.tcl \
                    check_grid.tcl check_constraints.tcl write_def.tcl) $(FLOW_DESIGN) $(FLOW_EXTRA)
PLACE_SCRIPTS     = $(addprefix $(PROJECT_DIR)/flow/,pins.tcl scan_stitch.tcl channels.tcl post_global_place.tcl \
                    check_place.tcl check_constraints.tcl write_def.tcl) $(FLOW_DESIGN) $(FLOW_EXTRA)

# Settings that a stage's sums hold besides its files. The period is the
# grade's, which the constraints read from the environment.
STAGE_VARS = $(PNR_MAKE_VARS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DESIGN) \
       WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base $(PNR_MAKE_VARS)

# Writes the sums of a stage's inputs, and touches the file only when they
# change, so a stage reruns on new content and never on a new date alone.
define input_sums
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sed 's| .*/| |' > $@.new
	@echo "$(2)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

# Writes one stage's database as DEF for the checks and pictures.
define write_def
	cd $(FLOW_BUILD) && DB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(RESULTS)/$(1).def \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1
endef

.PHONY: flow-synth flow-floorplan flow-place flow-check check-floorplan-bad check-outline-bad flow-picture flow-sources flow-clean FORCE
FORCE:

# SYNTHESIS
SYNTH_VARS = SYNTH_TOP=needlefish \
  SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_SDC=$(NEEDLEFISH_SDC) \
  SYNTH_SDC_DIR=$(SIGNOFF_HELPERS) \
  SYNTH_LIBS="$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
  SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef" \
  SYNTH_DONT_USE="DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*" \
  SYNTH_OUT=$(RESULTS)/1_2_yosys.v \
  SYNTH_REPORTS=$(REPORTS) \
  SYNTH_STAGES=$(FLOW_BUILD)/synth_stages \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  TOOL_THREADS=$(TOOL_THREADS)

$(STAMPS)/synth.sums: FORCE
	$(call input_sums,$(RTL_FILES) $(NEEDLEFISH_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk,$(SYNTH_VARS))

$(STAMPS)/synth.done: $(STAMPS)/synth.sums
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	env $(SYNTH_VARS) $(SYNTH_CMD) > $(LOGS)/1_1_synth.log 2>&1 || (tail -20 $(LOGS)/1_1_synth.log; exit 1)
	cp $(NEEDLEFISH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@touch $@

flow-synth: $(STAMPS)/synth.done

# FLOORPLAN
$(STAMPS)/floorplan.sums: $(STAMPS)/synth.done FORCE
	$(call input_sums,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS),$(STAGE_VARS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sums
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)
	@touch $@

flow-floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
# Through global placement, then the stock resizing and detailed placement,
# so that check_placement judges a legal placement.
$(STAMPS)/place.sums: $(STAMPS)/floorplan.done FORCE
	$(call input_sums,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),$(STAGE_VARS))

$(STAMPS)/place.done: $(STAMPS)/place.sums
	$(ORFS) do-place
	$(call write_def,3_3_place_gp)
	$(call write_def,3_place)
	@touch $@

flow-place: $(STAMPS)/place.done

# CHECKS
CHECK_FLOORPLAN = $(PNR_CMD) $(PROJECT_DIR)/scripts/check_floorplan.tcl
CHECK_VARS = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(FLOW_DESIGN)

flow-check: $(STAMPS)/place.done
	env $(CHECK_VARS) DEF_FILE=$(RESULTS)/3_place.def $(CHECK_FLOORPLAN)

# The bad layout must be refused. The target passes only if the check ran to
# its end and failed items, so a check that could not run fails it too.
check-floorplan-bad: ; env $(CHECK_VARS) DEF_FILE=$(PROJECT_DIR)/tests/cases/bad_floorplan.def $(CHECK_FLOORPLAN) | awk '/^FAIL/ {print} /^check_floorplan: [1-9][0-9]* failed$$/ {print; found = 1} END {exit !found}'

# The placed layout with its die one row (0.27 um) taller must fail the
# frozen outline.
check-outline-bad: $(STAMPS)/place.done
	mkdir -p $(CHECK_BAD)
	awk '/^DIEAREA/ { $$8 += 270 } { print }' $(RESULTS)/3_place.def > $(CHECK_BAD)/outline.def
	env $(CHECK_VARS) DEF_FILE=$(CHECK_BAD)/outline.def $(CHECK_FLOORPLAN) | $(CHECK_REFUSED) > $(CHECK_BAD)/outline.txt; \
	  status=$$?; cat $(CHECK_BAD)/outline.txt; [ $$status -eq 0 ] && grep -q '^FAIL  outline/die' $(CHECK_BAD)/outline.txt

# PICTURE AND POWER SOURCES
flow-picture: $(STAMPS)/place.done
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(FLOW_BUILD)/needlefish.png \
	  $(VIEWER_CMD) $(PROJECT_DIR)/flow/picture.tcl

flow-sources: $(STAMPS)/place.done
	env $(CHECK_VARS) DEF_FILE=$(RESULTS)/3_place.def SOURCES_FILE=$(FLOW_BUILD)/power_sources.toml \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/power_sources.tcl

# EARLY SIGN-OFF
.PHONY: early
CONFIG    ?= signoff/needlefish.toml
EARLY_OUT ?= $(PROJECT_DIR)/build/signoff-early/$(notdir $(basename $(CONFIG)))

early: $(STAMPS)/place.done
	cd $(PROJECT_DIR) && signoff run $(CONFIG) --early $(RESULTS)/3_place.def --out $(EARLY_OUT) -j $(TOOL_THREADS)

# A stage runs again, with all after it, once its sums are gone.
flow-redo-%:
	rm -f $(STAMPS)/$*.sums

flow-clean:
	rm -rf $(FLOW_BUILD)

# CLOCK TREE
# The tree hooks disconnect the memory clock pins, build the tree, hang the
# memories on it, read the constraints again and repair both corners.
.PHONY: flow-cts flow-grt flow-route flow-final flow-eco
CTS_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,cts_prepare.tcl cts_repair.tcl scan_enable.tcl) \
              $(FLOW_DESIGN) $(TOOLS_DIR)/layout.mk $(FLOW_EXTRA)

$(STAMPS)/cts.sums: $(STAMPS)/place.done FORCE
	$(call input_sums,$(RESULTS)/3_place.odb $(NEEDLEFISH_SDC) $(CTS_SCRIPTS),$(STAGE_VARS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sums
	$(ORFS) do-cts
	$(call write_def,4_cts)
	@touch $@

flow-cts: $(STAMPS)/cts.done

# GLOBAL ROUTE
# Judged before any detailed route: this run's summary must find setup within
# the floor set in the configuration and no gcell edge over capacity. The
# summary is deleted first, so a run that writes none stops here.
GRT_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,grt_prepare.tcl grt_report.tcl scan_enable.tcl congestion_picture.tcl) $(FLOW_DESIGN) \
              $(PROJECT_DIR)/scripts/flow_settings.tcl \
              $(FLOW_EXTRA)
GRT_SUMMARY = $(REPORTS)/grt_summary.txt

$(STAMPS)/grt.sums: $(STAMPS)/cts.done FORCE
	$(call input_sums,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(GRT_SCRIPTS),$(STAGE_VARS))

$(STAMPS)/grt.done: $(STAMPS)/grt.sums
	rm -f $(GRT_SUMMARY)
	$(ORFS) do-5_1_grt
	$(call write_def,5_1_grt)
	env $(CHECK_VARS) DEF_FILE=$(RESULTS)/5_1_grt.def \
	  IMAGE_FILE=$(REPORTS)/5_1_grt_congestion.png $(VIEWER_CMD) $(PROJECT_DIR)/flow/congestion_picture.tcl \
	  > $(LOGS)/5_1_grt_picture.log 2>&1
	@cat $(GRT_SUMMARY)
	@grep -q '^route_ready yes$$' $(GRT_SUMMARY) || (echo "flow: setup at global route is below its floor"; exit 1)
	@awk '/^overflow_edges [0-9]+$$/ { found = 1; edges = $$2 } \
	  END { if (!found) print "flow: no overflow figure in this run'"'"'s summary"; else if (edges) print "flow: " edges " gcell edges over capacity"; \
	  exit !found || edges }' $(GRT_SUMMARY)
	@touch $@

flow-grt: $(STAMPS)/grt.done

# DETAILED ROUTE
# Routing, antenna repair and fill cells; the stage passes only when the
# router's last report holds no violation.
$(STAMPS)/route.sums: $(STAMPS)/grt.done FORCE
	$(call input_sums,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(PROJECT_DIR)/flow/route_again.tcl $(FLOW_DESIGN) \
	  $(FLOW_EXTRA),$(STAGE_VARS))

$(STAMPS)/route.done: $(STAMPS)/route.sums
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,5_route)
	@test -f $(REPORTS)/5_route_drc.rpt
	@echo "router_violations $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt)"
	@! grep -q '^violation type' $(REPORTS)/5_route_drc.rpt
	@touch $@

flow-route: $(STAMPS)/route.done

# FINISH
# Final report with extraction, drop analysis and timing by corner, then the
# GDS merge.
FINAL_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,final_prepare.tcl final_timing.tcl) $(FLOW_DESIGN) $(FLOW_EXTRA)

$(STAMPS)/final.sums: $(STAMPS)/route.done FORCE
	$(call input_sums,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(NEEDLEFISH_SDC) $(FINAL_SCRIPTS),$(STAGE_VARS))

$(STAMPS)/final.done: $(STAMPS)/final.sums
	$(ORFS) do-finish
	$(ORFS) do-gds
	@cat $(REPORTS)/final_summary.txt
	@touch $@

flow-final: $(STAMPS)/final.done

# ECO
# A scripted round on the routed database: parasitics from the final report,
# repair of what is left, incremental global route, the touched nets routed
# again, fill. Its results form the eco variant, which is finished and
# streamed like the base run. ECO_ROUND_VARS sets the round's own margins.
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/needlefish/eco
ECO_REPORTS = $(FLOW_BUILD)/reports/asap7/needlefish/eco
ECO_ORFS    = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))

$(STAMPS)/eco.sums: $(STAMPS)/final.done FORCE
	$(call input_sums,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(NEEDLEFISH_SDC) $(PROJECT_DIR)/flow/eco.tcl \
	  $(FINAL_SCRIPTS),$(STAGE_VARS)$(if $(ECO_ROUND_VARS), $(ECO_ROUND_VARS)))

$(STAMPS)/eco.done: $(STAMPS)/eco.sums
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_route.odb
	env ECO_SOURCE=$(RESULTS) $(ECO_ORFS) $(ECO_ROUND_VARS) RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run
	test -f $(ECO_RESULTS)/5_route.odb
	cd $(FLOW_BUILD) && DB_FILE=$(ECO_RESULTS)/5_route.odb DEF_FILE=$(ECO_RESULTS)/5_route.def \
	  $(PNR_CMD) $(PROJECT_DIR)/flow/write_def.tcl > $(FLOW_BUILD)/logs/asap7/needlefish/eco/5_route_def.log 2>&1
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	@cat $(ECO_REPORTS)/final_summary.txt
	@touch $@

flow-eco: $(STAMPS)/eco.done

# CHECKS ON THE FINAL LAYOUT
# Clock tree against its skew and slew targets at the typical corner, the
# M7 bands on the routed DEF (the final DEF no longer carries them), and the
# Vt mix of the final netlist. They judge the eco variant unless
# CHECK_RESULTS names another folder.
.PHONY: flow-check-clock flow-check-bands flow-check-vt check-clock-bad check-bands-bad check-vt-bad
CHECK_RESULTS ?= $(ECO_RESULTS)
CHECK_BAD      = $(FLOW_BUILD)/bad
CHECK_CLOCK    = env $(CHECK_VARS) $(PNR_CMD) $(PROJECT_DIR)/scripts/check_clock.tcl
CHECK_BANDS    = env $(CHECK_VARS) $(PNR_CMD) $(PROJECT_DIR)/scripts/check_bands.tcl
CHECK_VT       = env $(CHECK_VARS) $(PNR_CMD) $(PROJECT_DIR)/scripts/check_vt.tcl
CHECK_REFUSED  = awk '/^FAIL/ {print} /^check_[a-z]*: [1-9][0-9]* failed$$/ {print; found = 1} END {exit !found}'

flow-check-clock: ; DEF_FILE=$(CHECK_RESULTS)/6_final.def SPEF_FILE=$(CHECK_RESULTS)/6_final.spef $(CHECK_CLOCK)
flow-check-bands: ; DEF_FILE=$(CHECK_RESULTS)/5_route.def $(CHECK_BANDS)
flow-check-vt: ; NETLIST_FILE=$(CHECK_RESULTS)/6_final.v $(CHECK_VT)

# Each bad input is made from the final layout and must be refused: every
# buffer shrunk to BUFx2, the bands moved half a pitch onto the M7 straps,
# and every LVT cell made SLVT.
check-clock-bad: ; mkdir -p $(CHECK_BAD) && sed -E 's/ BUFx[0-9a-z]+_ASAP7_75t_(L|SL) / BUFx2_ASAP7_75t_L /' $(CHECK_RESULTS)/6_final.def > $(CHECK_BAD)/clock.def && DEF_FILE=$(CHECK_BAD)/clock.def SPEF_FILE=$(CHECK_RESULTS)/6_final.spef $(CHECK_CLOCK) | $(CHECK_REFUSED)
check-bands-bad: ; mkdir -p $(CHECK_BAD) && awk '/^ *- LAYER M7 RECT/ { $$6 += 12000; $$10 += 12000 } { print }' $(CHECK_RESULTS)/5_route.def > $(CHECK_BAD)/bands.def && DEF_FILE=$(CHECK_BAD)/bands.def $(CHECK_BANDS) | $(CHECK_REFUSED)
check-vt-bad: ; mkdir -p $(CHECK_BAD) && sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_RESULTS)/6_final.v > $(CHECK_BAD)/vt.v && NETLIST_FILE=$(CHECK_BAD)/vt.v $(CHECK_VT) | $(CHECK_REFUSED)

# The bands one M7 track (64 nm) narrower each hold less than a third of the
# tracks, on either outline, and must fail the share: on the routed DEF here,
# and on the placed one in check-floorplan-share-bad.
BANDS_NARROWER = awk '/^ *- LAYER M7 RECT/ { $$10 -= 64 } { print }'
.PHONY: check-bands-share-bad check-floorplan-share-bad
check-bands-share-bad:
	mkdir -p $(CHECK_BAD)
	$(BANDS_NARROWER) $(CHECK_RESULTS)/5_route.def > $(CHECK_BAD)/bands_share.def
	DEF_FILE=$(CHECK_BAD)/bands_share.def $(CHECK_BANDS) | $(CHECK_REFUSED) > $(CHECK_BAD)/bands_share.txt; \
	  status=$$?; cat $(CHECK_BAD)/bands_share.txt; [ $$status -eq 0 ] && grep -q '^FAIL  bands/share' $(CHECK_BAD)/bands_share.txt

check-floorplan-share-bad: $(STAMPS)/place.done
	mkdir -p $(CHECK_BAD)
	$(BANDS_NARROWER) $(RESULTS)/3_place.def > $(CHECK_BAD)/floorplan_share.def
	env $(CHECK_VARS) DEF_FILE=$(CHECK_BAD)/floorplan_share.def $(CHECK_FLOORPLAN) | $(CHECK_REFUSED) > $(CHECK_BAD)/floorplan_share.txt; \
	  status=$$?; cat $(CHECK_BAD)/floorplan_share.txt; [ $$status -eq 0 ] && grep -q '^FAIL  bands/share' $(CHECK_BAD)/floorplan_share.txt

# PICTURE OF THE FINAL LAYOUT
# The eco variant's final DEF with the M7 bands of its routed DEF, small
# enough for the README.
.PHONY: flow-routed-picture
ROUTED_PICTURE = $(FLOW_BUILD)/needlefish_routed.png

$(ROUTED_PICTURE): $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/5_route.def $(PROJECT_DIR)/flow/routed_picture.tcl
	rm -f $@
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_RESULTS)/6_final.def BANDS_DEF=$(ECO_RESULTS)/5_route.def \
	  IMAGE_FILE=$@ $(VIEWER_CMD) $(PROJECT_DIR)/flow/routed_picture.tcl
	@test -s $@

flow-routed-picture: $(ROUTED_PICTURE)

# HAND-OFF VIEWS
# Views of the final layout for chip integration: GDS, netlist, the
# constraints of each mode, an abstract with the M7 bands open, and a timing
# view for each corner with the parasitics beside it. Every timing view is
# written in a session of its own, from the constraints without
# set_driving_cell. The abstract is then read back and held to the layout,
# the pin order and the views.
.PHONY: handoff check-abstract-bad
HANDOFF        = $(FLOW_BUILD)/handoff
HANDOFF_WORK   = $(FLOW_BUILD)/objects/asap7/needlefish/handoff
HANDOFF_LOGS  ?= $(FLOW_BUILD)/logs/asap7/needlefish/eco
# The layout that the views are written from; the functional ECO names its own.
HANDOFF_DONE  ?= $(STAMPS)/eco.done
HANDOFF_LIBS   = $(addprefix $(HANDOFF)/needlefish_,ss.lib ff.lib tt.lib)
HANDOFF_SDCS   = $(addprefix $(HANDOFF)/needlefish_,func.sdc shift.sdc)
HANDOFF_VIEWS  = $(addprefix $(HANDOFF)/needlefish,.gds .v .lef _slow.spef _fast.spef) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_TIMING = $(PROJECT_DIR)/flow/handoff_timing.tcl
CHECK_ABSTRACT = env DB_FILE=$(ECO_RESULTS)/6_final.odb LIBERTY_FILES="$(HANDOFF_LIBS)" REFERENCE_LEF=$(REFERENCE_LEF) \
                   $(PNR_CMD) $(PROJECT_DIR)/flow/check_abstract.tcl

# Runs one session in the eco variant's environment, which names each
# corner's libraries. The arguments are the script, the output, the log name
# and the session's settings.
define handoff_session
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $(2)
	env $(4) $(ECO_ORFS) RUN_SCRIPT=$(PROJECT_DIR)/flow/$(1) RUN_LOG_NAME_STEM=handoff_$(3) run > /dev/null
	@test -s $(2) || (tail -20 $(HANDOFF_LOGS)/handoff_$(3).log; exit 1)
endef

$(HANDOFF_WORK)/views.sdc: $(NEEDLEFISH_SDC)
	@mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -q set_driving_cell $@

$(HANDOFF)/needlefish.gds: $(HANDOFF_DONE)
	@mkdir -p $(HANDOFF)
	cp $(ECO_RESULTS)/6_final.gds $@

$(HANDOFF)/needlefish.v: $(HANDOFF_DONE)
	@mkdir -p $(HANDOFF)
	cp $(ECO_RESULTS)/6_final.v $@

$(HANDOFF)/needlefish.lef: $(HANDOFF_DONE) $(PROJECT_DIR)/flow/handoff_abstract.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	rm -f $@
	RESULTS_DIR=$(ECO_RESULTS) HANDOFF_LEF=$@ $(PNR_CMD) $(PROJECT_DIR)/flow/handoff_abstract.tcl \
	  > $(HANDOFF_LOGS)/handoff_abstract.log 2>&1 || (tail -20 $(HANDOFF_LOGS)/handoff_abstract.log; exit 1)

$(HANDOFF)/needlefish_ss.lib $(HANDOFF)/needlefish_slow.spef &: $(HANDOFF_DONE) $(HANDOFF_WORK)/views.sdc $(HANDOFF_TIMING)
	$(call handoff_session,handoff_timing.tcl,$(HANDOFF)/needlefish_ss.lib,ss,HANDOFF_CORNER=slow HANDOFF_LIBRARY=needlefish_ss \
	  HANDOFF_LIBERTY=$(HANDOFF)/needlefish_ss.lib HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_SPEF_OUT=$(HANDOFF)/needlefish_slow.spef)

$(HANDOFF)/needlefish_ff.lib $(HANDOFF)/needlefish_fast.spef &: $(HANDOFF_DONE) $(HANDOFF_WORK)/views.sdc $(HANDOFF_TIMING)
	$(call handoff_session,handoff_timing.tcl,$(HANDOFF)/needlefish_ff.lib,ff,HANDOFF_CORNER=fast HANDOFF_LIBRARY=needlefish_ff \
	  HANDOFF_LIBERTY=$(HANDOFF)/needlefish_ff.lib HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc \
	  HANDOFF_SPEF_OUT=$(HANDOFF)/needlefish_fast.spef)

# The kit has no typical extraction rules, so the typical view is timed with
# the slow corner's parasitics, which are the same values.
$(HANDOFF)/needlefish_tt.lib: $(HANDOFF)/needlefish_slow.spef $(HANDOFF_WORK)/views.sdc $(HANDOFF_TIMING)
	$(call handoff_session,handoff_timing.tcl,$@,tt,HANDOFF_CORNER=typical HANDOFF_LIBRARY=needlefish_tt \
	  HANDOFF_LIBERTY=$@ HANDOFF_SDC=$(HANDOFF_WORK)/views.sdc HANDOFF_SPEF_IN=$(HANDOFF)/needlefish_slow.spef)

# One session a mode. Both are resolved on the same layout, so the shift
# budgets count from the same reference pin as the functional ones.
$(HANDOFF_SDCS): $(HANDOFF)/needlefish_%.sdc: $(HANDOFF)/needlefish_slow.spef $(NEEDLEFISH_SDC) $(PROJECT_DIR)/flow/handoff_sdc.tcl
	$(call handoff_session,handoff_sdc.tcl,$@,sdc_$*,HANDOFF_MODE=$* HANDOFF_SPEF_IN=$(HANDOFF)/needlefish_slow.spef HANDOFF_SDC_OUT=$@)

# Files of an earlier set of views, such as a single needlefish.sdc, are
# removed so that the folder holds the listed views only.
handoff: $(HANDOFF_VIEWS)
	rm -f $(filter-out $(HANDOFF_VIEWS),$(wildcard $(HANDOFF)/*))
	LEF_FILE=$(HANDOFF)/needlefish.lef SDC_FILES="$(HANDOFF_SDCS)" $(CHECK_ABSTRACT)

# The bad abstract closes the first M7 band and swaps two pins of event
# port 0. The bad functional constraints lose the delays of req_ready, and
# the real functional file stands in for the shift one. The check must
# refuse each of them.
check-abstract-bad: $(HANDOFF_VIEWS)
	mkdir -p $(CHECK_BAD)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M7 ;/ { m7 = 1 } m7 && /RECT/ && !done { $$4 = sprintf("%.3f", $$4 + 10); done = 1 } { print }' \
	  $(HANDOFF)/needlefish.lef | sed 's/ev0_data\[0\]$$/SWAP/; s/ev0_data\[1\]$$/ev0_data[0]/; s/SWAP$$/ev0_data[1]/' \
	  > $(CHECK_BAD)/needlefish.lef
	grep -v '_delay .*\[get_ports {req_ready}\]$$' $(HANDOFF)/needlefish_func.sdc > $(CHECK_BAD)/needlefish_func.sdc
	cp $(HANDOFF)/needlefish_func.sdc $(CHECK_BAD)/needlefish_shift.sdc
	LEF_FILE=$(CHECK_BAD)/needlefish.lef SDC_FILES="$(addprefix $(CHECK_BAD)/needlefish_,func.sdc shift.sdc)" \
	  $(CHECK_ABSTRACT) | $(CHECK_REFUSED)
