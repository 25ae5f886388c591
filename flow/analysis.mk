# MARGIN ANALYSIS
# Reads a signed-off layout (ANALYSIS_RESULTS, the eco variant by default)
# with one parasitics file a corner, one corner a session.
.PHONY: analysis analysis-lead analysis-hold

ANALYSIS_RESULTS  ?= $(FLOW_BUILD)/results/asap7/needlefish/eco
ANALYSIS_DB       ?= $(ANALYSIS_RESULTS)/6_final.odb
ANALYSIS_SPEF_SS  ?= $(ANALYSIS_RESULTS)/6_final.spef
ANALYSIS_SPEF_FF  ?= $(ANALYSIS_RESULTS)/6_final.spef
ANALYSIS_OUT      ?= $(PROJECT_DIR)/build/analysis
ANALYSIS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

analysis_run = mkdir -p $(ANALYSIS_OUT) && env PLATFORM_DIR=$(ANALYSIS_PLATFORM) NEEDLEFISH_SDC=$(NEEDLEFISH_SDC) \
  ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SPEF=$(ANALYSIS_SPEF_$(1)) ANALYSIS_CORNER=$(1) SIGNOFF_MODE=$(2) \
  ANALYSIS_REPORT=$(ANALYSIS_OUT)/$(3).txt $(PNR_CMD) $(PROJECT_DIR)/scripts/$(4).tcl > $(ANALYSIS_OUT)/$(3).log 2>&1 \
  || (tail -20 $(ANALYSIS_OUT)/$(3).log; exit 1)

analysis: analysis-lead analysis-hold

# MEMORY CLOCK LEAD
analysis-lead:
	$(call analysis_run,SS,func,lead_SS,memory_clock_lead)
	$(call analysis_run,FF,func,lead_FF,memory_clock_lead)
	tclsh $(PROJECT_DIR)/scripts/memory_clock_balance.tcl $(ANALYSIS_OUT)/lead_SS.txt $(ANALYSIS_OUT)/lead_FF.txt \
	  | tee $(ANALYSIS_OUT)/lead_balance.txt
