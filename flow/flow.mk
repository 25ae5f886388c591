PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
TOOLS_DIR   ?= $(PROJECT_DIR)/tools
include $(TOOLS_DIR)/tools.mk

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(PROJECT_DIR)/build/needlefish
FLOW_DESIGN = $(PROJECT_DIR)/flow/config.mk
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
export NEEDLEFISH_SDC

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,floorplan.tcl scan_swap.tcl macros.tcl bands.tcl pdn.tcl \
                    check_grid.tcl check_constraints.tcl write_def.tcl) $(FLOW_DESIGN)
PLACE_SCRIPTS     = $(addprefix $(PROJECT_DIR)/flow/,pins.tcl scan_stitch.tcl channels.tcl post_global_place.tcl \
                    check_place.tcl check_constraints.tcl write_def.tcl) $(FLOW_DESIGN)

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

.PHONY: flow-synth flow-floorplan flow-place flow-check check-floorplan-bad flow-picture flow-sources flow-clean FORCE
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
	$(call input_sums,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS),$(PNR_MAKE_VARS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sums
	$(ORFS) do-floorplan
	$(call write_def,2_floorplan)
	@touch $@

flow-floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
# Through global placement, then the stock resizing and detailed placement,
# so that check_placement judges a legal placement.
$(STAMPS)/place.sums: $(STAMPS)/floorplan.done FORCE
	$(call input_sums,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),$(PNR_MAKE_VARS))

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

# PICTURE AND POWER SOURCES
flow-picture: $(STAMPS)/place.done
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(RESULTS)/3_place.def IMAGE_FILE=$(FLOW_BUILD)/needlefish.png \
	  $(VIEWER_CMD) $(PROJECT_DIR)/flow/picture.tcl

flow-sources: $(STAMPS)/place.done
	env $(CHECK_VARS) DEF_FILE=$(RESULTS)/3_place.def SOURCES_FILE=$(FLOW_BUILD)/power_sources.toml \
	  $(PNR_CMD) $(PROJECT_DIR)/scripts/power_sources.tcl

# A stage runs again, with all after it, once its sums are gone.
flow-redo-%:
	rm -f $(STAMPS)/$*.sums

flow-clean:
	rm -rf $(FLOW_BUILD)
