# TOOLS
SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= laypnr
VIEWER_EXE  ?= openroad
SIM_EXE     ?= poppy
EQUIV_EXE   ?= eqcheck

TOOL_THREADS ?= 8

# SYNTHESIS
# The script takes its inputs from the environment (SYNTH_* below), so the
# same command serves the flow and a run by hand.
SYNTH_SCRIPT ?= $(TOOLS_DIR)/synth.tcl
SYNTH_CMD     = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# LAYOUT
# The stock flow drives the layout tool through OPENROAD_EXE.
PNR_MAKE_VARS = OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(TOOL_THREADS)
PNR_CMD       = $(PNR_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# PICTURES
VIEWER_CMD = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit
