export FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# DESIGN
export DESIGN_NAME = needlefish
export PLATFORM    = asap7

# The netlist and constraints come from the project's synthesis step, which
# writes 1_2_yosys.v and 1_2_yosys.sdc into RESULTS_DIR itself.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE      = $(NEEDLEFISH_SDC)

# LIBRARIES
# LVT is the base; SLVT is loaded so that repair can swap a cell where it
# needs the speed.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeregfile_128x64
MACRO_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# DFFHQx4 has no scan twin, so every register must map to a DFFHQN cell that
# the scan swap can replace. SDF* and ICG* stay out of repair; the swap and the
# RTL place them. The platform assigns this list outright, hence the override.
export override DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# SYNTHESIS
export POST_SYNTH_TCL = $(FLOW_DIR)/check_constraints.tcl

# FLOORPLAN
# The outline frozen at RTL freeze: core 259.2 x 162.0 um (1.6 to 1) in a
# margin of 2.16 um, 50.4% full at freeze. The floorplan stops a netlist that
# would start above FLOORPLAN_UTILIZATION_MAX in it, because the placement
# density caps were set for the 54% that the tree and repair reach from 50.4%.
export DIE_AREA                  = 0 0 263.52 166.32
export CORE_AREA                 = 2.16 2.16 261.36 164.16
export FLOORPLAN_UTILIZATION_MAX = 52
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export PAIR_CHANNEL_WIDTH    = 20.0

# M6 is the only horizontal layer over a region memory. At 10.8 um the region
# channel held too little of the lanes' logic, and the R0 memories' own data
# buses crossed them there, on top of the lanes' other traffic.
export REGION_CHANNEL_WIDTH  = 19.44
export REGION_WEST_STRIP     = 8.64
export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

export BAND_PITCH            = 24.0
export PRE_PDN_TCL           = $(FLOW_DIR)/bands.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/check_grid.tcl

# Chip grid and bumps, each rail on a 50 um pitch. The power bumps and straps
# lie BUMP_POWER_OFFSET (um) from the die corner in x and y, the ground ones
# half a pitch further on. It follows where the chip places the block.
export BUMP_PITCH            = 50.0
export BUMP_PAD_SIZE         = 16.0
export BUMP_POWER_OFFSET     = 25.0

# PLACEMENT
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL          = $(FLOW_DIR)/channels.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/check_place.tcl
export SCAN_CHAINS                   = 16

# Density caps (%) of global placement only. The mouths and row centres are
# capped over MOUTH_DEPTH (um) of the band's edge.
export CHANNEL_MAX_DENSITY           = 60
export MOUTH_DEPTH                   = 9.0
export MOUTH_MAX_DENSITY             = 45
export FILTER_EAST_MAX_DENSITY       = 10
export REGION_CHANNEL_MAX_DENSITY    = 40
# Each event port's region reaches PORT_REGION_HEIGHT (um) from the middle
# of the west strip, and holds REGION_CONE_LEVELS of the logic ahead of its
# registers that feeds nothing else.
export PORT_REGION_HEIGHT            = 24
export REGION_CONE_LEVELS            = 4

# Global placement packs cells to at most 58% in any bin, which leaves room
# in the band for the clock tree, repair and hold buffers. At 62% the band
# reached 70 to 80% after repair, and its edges overflowed at global route.
export PLACE_DENSITY                 = 0.58
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# CLOCK TREE
# The tree's own targets (ps): skew across the registers, and slew at every
# pin of the tree at the typical corner.
export CLOCK_SKEW_TARGET      = 30
export CLOCK_SLEW_TARGET      = 60
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SCAN_ENABLE_MAX_FANOUT = 64

# The memories are clocked this far (ps) ahead of the mean register latency.
export MEMORY_CLOCK_LEAD      = 100

# REPAIR
# Setup is repaired at the slow corner and hold at the fast one, both in
# every step after the tree. The hold margin (ps) covers the gap between the
# flow's estimates and extracted timing.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 5
export SLVT_MAX_SHARE     = 35

# GLOBAL ROUTE
# Detailed routing starts only from a route without overflow and with setup
# within GRT_SETUP_FLOOR (ps) of met.
# At the platform's 25% reserve on every layer, a rebuild with a few hundred
# cells changed in the filter left one vertical M3 edge at the band's centre,
# among the crossbar's return registers, two tracks over with free tracks
# (GRT-9010); with M3 alone at 15% one M6 edge beside it was left one track
# over. So M3 and M6 keep a reserve of 15%, as the derivative's M6 does.
export GRT_LAYER_ADJUSTMENTS = M3 0.15 M6 0.15
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl
export GRT_SETUP_FLOOR       = -25

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_again.tcl

# FINISH
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# Options of the layout tool itself
include $(FLOW_DIR)/../tools/layout.mk
