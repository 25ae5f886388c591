# MARGIN ANALYSIS
# Reads a signed-off layout (ANALYSIS_RESULTS, the eco variant by default)
# with one parasitics file a corner, one corner a session.
.PHONY: analysis analysis-lead analysis-hold analysis-setup

ANALYSIS_RESULTS  ?= $(FLOW_BUILD)/results/asap7/needlefish/eco
ANALYSIS_DB       ?= $(ANALYSIS_RESULTS)/6_final.odb
ANALYSIS_SPEF_SS  ?= $(ANALYSIS_RESULTS)/6_final.spef
ANALYSIS_SPEF_FF  ?= $(ANALYSIS_RESULTS)/6_final.spef
ANALYSIS_OUT      ?= $(PROJECT_DIR)/build/analysis
ANALYSIS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

analysis_run = mkdir -p $(ANALYSIS_OUT) && env PLATFORM_DIR=$(ANALYSIS_PLATFORM) NEEDLEFISH_SDC=$(NEEDLEFISH_SDC) \
  ANALYSIS_DB=$(ANALYSIS_DB) ANALYSIS_SPEF=$(ANALYSIS_SPEF_$(1)) ANALYSIS_CORNER=$(1) SIGNOFF_MODE=$(2) \
  ANALYSIS_REPORT=$(ANALYSIS_OUT)/$(3).txt $(5) $(PNR_CMD) $(PROJECT_DIR)/scripts/$(4).tcl > $(ANALYSIS_OUT)/$(3).log 2>&1 \
  || (tail -20 $(ANALYSIS_OUT)/$(3).log; exit 1)

analysis: analysis-lead analysis-hold

# MEMORY CLOCK LEAD
analysis-lead:
	$(call analysis_run,SS,func,lead_SS,memory_clock_lead)
	$(call analysis_run,FF,func,lead_FF,memory_clock_lead)
	tclsh $(PROJECT_DIR)/scripts/memory_clock_balance.tcl $(ANALYSIS_OUT)/lead_SS.txt $(ANALYSIS_OUT)/lead_FF.txt \
	  > $(ANALYSIS_OUT)/lead_balance.txt; status=$$?; cat $(ANALYSIS_OUT)/lead_balance.txt; exit $$status

# HOLD MARGIN
# The worst endpoints at FF in both modes, sorted by class, against the
# sign-off reports in ANALYSIS_SIGNOFF (those of make signoff). With
# ANALYSIS_ESTIMATE the same endpoints are timed on global-route estimates too.
ANALYSIS_LISTED   ?= 20
ANALYSIS_WINDOW   ?= 10
ANALYSIS_ESTIMATE ?= 1
ANALYSIS_SIGNOFF  ?= $(PROJECT_DIR)/build/signoff/needlefish/timing
analysis_hold_vars = ANALYSIS_LISTED=$(ANALYSIS_LISTED) ANALYSIS_WINDOW=$(ANALYSIS_WINDOW) ANALYSIS_ESTIMATE=$(ANALYSIS_ESTIMATE)

analysis-hold:
	$(call analysis_run,FF,func,hold_func_FF,hold_classes,$(analysis_hold_vars))
	$(call analysis_run,FF,shift,hold_shift_FF,hold_classes,$(analysis_hold_vars))
	tclsh $(PROJECT_DIR)/scripts/hold_compare.tcl $(ANALYSIS_SIGNOFF) $(ANALYSIS_OUT)/hold_func_FF.txt \
	  $(ANALYSIS_OUT)/hold_shift_FF.txt > $(ANALYSIS_OUT)/hold_compare.txt; status=$$?; cat $(ANALYSIS_OUT)/hold_compare.txt; \
	  exit $$status

# SETUP CLASSES
# Every endpoint under SETUP_WINDOW (ps) of setup slack at SS, by unit and
# cause. With ANALYSIS_SPEF_SS empty a placed database is read with wires
# estimated from the placement (ANALYSIS_TREE = 1 once the tree is built).
SETUP_WINDOW  ?= 0
ANALYSIS_TREE ?= 1
analysis_setup_vars = ANALYSIS_LISTED=$(ANALYSIS_LISTED) ANALYSIS_WINDOW=$(SETUP_WINDOW) ANALYSIS_TREE=$(ANALYSIS_TREE)

analysis-setup:
	$(call analysis_run,SS,func,setup_SS,setup_classes,$(analysis_setup_vars))
	sed -n '/^unit cause/,$$p' $(ANALYSIS_OUT)/setup_SS.txt

# HAND-OFF FIGURES
# The figures of the integration notes, read from the views and the abstract
# of any build (FLOW_BUILD).
.PHONY: handoff-figures handoff-figures-bad
VIEW_FIGURES = tclsh $(PROJECT_DIR)/scripts/view_figures.tcl
FIGURES_BAD  = $(ANALYSIS_OUT)/figures_bad

handoff-figures:
	$(VIEW_FIGURES) $(HANDOFF)

# The typical view without its minimum period must be refused.
handoff-figures-bad:
	rm -rf $(FIGURES_BAD) && mkdir -p $(FIGURES_BAD)
	cp $(addprefix $(HANDOFF)/needlefish,.lef _ss.lib _ff.lib) $(FIGURES_BAD)
	sed 's/timing_type : minimum_period;/timing_type : removed;/' $(HANDOFF)/needlefish_tt.lib > $(FIGURES_BAD)/needlefish_tt.lib
	! $(VIEW_FIGURES) $(FIGURES_BAD) > $(FIGURES_BAD)/output.txt 2>&1
	cat $(FIGURES_BAD)/output.txt
	grep -q 'needlefish_tt.lib clk: 0 timing groups with timing_type minimum_period' $(FIGURES_BAD)/output.txt
