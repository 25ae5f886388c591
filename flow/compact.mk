# COMPACT DERIVATIVE
# Release 1.2's function (the base RTL with functional ECO 1's patch) at 850 MHz on a smaller outline. The block's
# settings hold unless they are set again here; the specification's section on the derivative gives the reasons.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# OUTLINE
# Core 235.872 x 147.42 um (1.6 to 1, 546 rows of 0.27 um, 4,368 sites of 0.054 um) in the block's margin of 2.16 um:
# die 240.192 x 151.74 um, 36,446.7 um2, 16.8% under the block's 43,828.7 um2. The 1.2 netlist after scan fills
# about 61% of it. The outline settings below are what the floorplan check holds the layout to.
export DIE_AREA                  = 0 0 240.192 151.74
export CORE_AREA                 = 2.16 2.16 238.032 149.58
export OUTLINE_DIE               = 0 0 240.192 151.74
export OUTLINE_CORE              = 2.16 2.16 238.032 149.58
export FLOORPLAN_UTILIZATION_MAX = 63
export FLOORPLAN_UTILIZATION_TARGET = 61

# MACROS
# The band between the bank rows is 63.42 um, too low for two memories of 33.6 um one above the other. Region and
# filter memories stand in one row across the middle of the band instead: region memory 0 facing the west strip,
# where the placer puts its lane beside the event ports, 1 facing the first channel, which holds its lane alone, 2 and 3
# facing each other across the second, which holds two lanes, and the two filter memories facing each other across a
# channel of their own at the east end.
export MACRO_STYLE           = row
export REGION_ORIENTATIONS   = R0 R0 MY R0
# In the row style the two channels take REGION_CHANNEL_WIDTHS; the block's single REGION_CHANNEL_WIDTH is not used.
export PAIR_CHANNEL_WIDTH    = 20.0
export REGION_CHANNEL_WIDTHS = 17.28 25.92
export FILTER_CHANNEL_WIDTH  = 28.08
export REGION_WEST_STRIP     = 8.64

# PLACEMENT
# The filter pair's channel holds the tag check, so nothing is capped east of it; the request queue stands in the
# east strip. The event ports are held in the west strip from the corridors above and below the memory row outward,
# so that the strip beside region memory 0 holds its lane.
export FILTER_EAST_MAX_DENSITY    = 100
export REGION_CHANNEL_MAX_DENSITY = 55
export PORT_REGION_OFFSET         = 18.8
export PORT_REGION_HEIGHT         = 24

# SPARE CELLS
# Islands of spare gates and scan flops for metal-only ECOs, added after global placement (flow/spares.tcl): one in
# each pair channel, one in each strip beside each bank row, and two rows of SPARE_BAND_COLUMNS over the band. Every
# spare's name starts with SPARE_PREFIX, by which the checks find them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PREFIX          = spare_
export SPARE_BAND_COLUMNS    = 6
export SPARE_ISLANDS         = 24

# SCAN
# The chains may differ by one flop at most. Once the tree stands, each chain visits its flops one clock leaf at a time
# (flow/scan_reorder.tcl): in the first build 81% of the hops went between leaves, and they took 5,624 of the 5,776
# hops that hold repair buffered.
export SCAN_BALANCE_FLOPS = 1
export SCAN_ORDER_BY_LEAF = 1

# REPAIR
# Hold is repaired to 15 ps on the flow's estimates after the tree and at global route, so that the margin is in the
# layout before routing; the last round on extracted parasitics keeps 15 ps (ECO_ROUND_VARS in the Makefile).
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
# Over the memory row M6 is the only horizontal layer, and the lanes' east-bound traffic crosses it there beside the
# bank rows' read-data buses. At the platform's 25% reserve on every layer this floorplan left 0 or 1 edge one track
# over, each with free tracks (GRT-9010), so M6 keeps a reserve of 15%.
export GRT_LAYER_ADJUSTMENTS = M6 0.15
