# B0 REVISION OF THE 850 MHZ BLOCK
# Both functional ECOs' function (the base RTL with ECO 1's, ECO 2's and B0's own patches) rebuilt in full on the block's
# frozen outline, floorplan, pins, M7 bands and supply grid, with the derivative's scan order, hold repair and spare
# cells, and the two-port memories' clocks gated per port at their early feed. The block's settings hold unless they are
# set again here; the specification's section on the B0 revision gives the reasons.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SPARE CELLS
# The derivative's islands and mix (flow/spares.tcl), on the block's floorplan: one in each pair channel, one in each
# strip beside each bank row, and two rows of SPARE_BAND_COLUMNS over the band.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_PREFIX          = spare_
export SPARE_BAND_COLUMNS    = 6
export SPARE_ISLANDS         = 24

# SCAN
# As in the derivative: chains within one flop of each other, each visiting its flops one clock leaf at a time once the
# tree stands (flow/scan_reorder.tcl).
export SCAN_BALANCE_FLOPS = 1
export SCAN_ORDER_BY_LEAF = 1

# REPAIR
# As in the derivative: hold repaired to 15 ps on the flow's estimates after the tree and at global route; the last
# round on extraction mends only the endpoints under 15 ps (ECO_ROUND_VARS in the Makefile).
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
# The block's tree aims at a 24 ps slew at the registers (CLOCK_LOAD_RATIO 0.45), which its trunks need to stay under the
# 60 ps target. Here the tree is aimed at 33 ps: its cells fell from about 1,660 to 1,270 and its power by 0.4 mW in the
# workload (run 021), and the routed tree stays under the targets (check_clock).
export CLOCK_LOAD_RATIO = 0.6

# MEMORY CLOCKS
# Each port of the six two-port memories has a clock gate in the RTL. The tree hooks take the gates off clk with the
# bank clock pins and give each MEMORY_GATE_CELL, whose output slew on a memory pin stays under the tree's 60 ps where
# ICGx4's reached 60 to 66 ps. Once the banks hang on their feed buffers, each two-port memory gets a feed buffer of its
# own on the tree, as a bank does, with both of its gates on that buffer's net beside the memory, aimed with the delay
# of buffer and gate counted so that its memory pins arrive with the bank pins. The hook fails unless all
# MEMORY_CLOCK_PINS pins are fed as planned (16 bank pins on their feed buffers, 12 two-port memory pins on gates of
# their own) and every gated pin arrives within MEMORY_PIN_TOLERANCE (ps) of the bank pins' mean at the slow corner
# (flow/memory_gates.tcl). Beside the west region memories the tree has no tap between its trunk nets, some 30 ps too
# early for a pin fed through buffer and gate, and the leaf nets of clock gates, up to 40 ps too late (run 023), hence
# the tolerance. A region memory fed late keeps about 15 ps of lead over the registers, where the banks keep 50 to 100.
export MEMORY_CLOCK_GATES   = 1
export MEMORY_GATE_CELL     = ICGx8DC_ASAP7_75t_L
export MEMORY_CLOCK_PINS    = 28
export MEMORY_PIN_TOLERANCE = 45
