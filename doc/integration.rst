Needlefish-PFE integration notes
================================

Needlefish-PFE is the page-delta prefetch engine of the flash-backed CXL memory expander, one a chip. It is a flat ASAP7
block of 263.52 x 166.32 um with 22 memory macros around a bank crossbar, clocked at 850 MHz from one clock. It takes page
accesses from the CXL front end on its west edge and sends prefetch requests to the media scheduler on its east edge.

These notes describe release 1.0 (commit 2813ccf, tag ``v1.0``). Its release run, run 007, rebuilt the same layout and
views as run 006 (the same SHA-256 for the final DEF, the netlist, the abstract, the timing views, the parasitics and the
constraints). Every figure in these notes comes from run 006 (commit c11d8bc), built by ``make signoff`` from an empty
build folder, and was read from its final layout after the flow's scripted ECO round (the eco variant), from its views and from its
reports. The layout has 63,704 cells, and sign-off reads a setup slack of +138.3 ps at SS and a hold slack of +8.7 ps at
FF.

Views
-----

``make handoff`` writes the views into ``handoff/`` under the flow's build folder (``FLOW_BUILD``). Every view is made from
the same final database.

========================  ===================================================================================
File                      Contents
========================  ===================================================================================
``needlefish.gds``        final layout as streamed by the flow (memories as empty cells, see Estimates)
``needlefish.v``          final netlist, without fill, tap and other physical-only cells
``needlefish.lef``        abstract: outline, signal pins, supply straps as pins, obstructions
``needlefish_ss.lib``     timing view at SS, 0.63 V, 100 C
``needlefish_tt.lib``     timing view at TT, 0.70 V, 25 C
``needlefish_ff.lib``     timing view at FF, 0.77 V, 0 C
``needlefish_slow.spef``  extracted parasitics for the slow corner
``needlefish_fast.spef``  extracted parasitics for the fast corner
``needlefish_func.sdc``   functional constraints, resolved on the final layout
``needlefish_shift.sdc``  scan shift constraints, resolved on the final layout
========================  ===================================================================================

The GDS and the netlist are copies of the flow's final results. The abstract is written from the final database by a
script of the flow and then read back by the LEF reader and checked against the layout (see Checks of the abstract).
``make handoff-figures`` prints the figures of these notes that the timing views and the abstract hold (area, clock tree
path, ``req_valid`` after ``clk``, minimum period, pins and supply straps), from the ``handoff/`` folder of any build, and
fails when a view or a figure cannot be read.

Each timing view is written in a session that loads only its own corner's libraries, because with several corners loaded
the model takes the slow corner's clock-to-output at every corner. The constraints for the views are the flow's own
without ``set_driving_cell``, since the model would otherwise count the input driver's delay into every arc, the clock's
included. They set no mode, so ``scan_en`` is free and the scan ports keep their arcs. Note that the views carry the
block's own derates (5% on cells and nets, 10% on the memories). The top should set no derate on the ``needlefish``
cell, or the block's variation is counted twice. The area in the views is the cells' area (22,596 um2), not the outline,
which is the abstract's size.

ASAP7 has one set of extraction rules, so both parasitics files hold the same values, except 54 capacitances and
resistances on five nets (six of them more than 1% apart), from the threaded extraction. We still write one file a corner
so that the top reads them as it would with real RC corners. The typical view is timed with the slow corner's file.

The constraints of each mode are our SDC, read in ``func`` or ``shift`` mode on the final layout once the tree is built
and written out resolved, each in a session of its own. The functional file holds ``scan_en`` at 0 with the 1,176 ps clock
and the functional budgets, and the shift file holds it at 1 with the 10 ns clock and the shift budgets (see Port budgets).
In both files the port delays refer to the clock pin of the same register, the one that lies at the mean clock arrival,
so neither needs a helper script. The top times each of its modes with the block's file of that mode.

Outline and pins
----------------

The abstract declares no symmetry, because a flip would move the event ports off the west edge, so the block is placed in
R0. Every signal pin is 24 nm wide and 84 nm deep at the die edge, on M4 at the west and east edges and on M5 at the south
edge. M1 to M6 are closed over the whole block except for a window of one track pitch round each pin, so the top reaches each
pin from outside the outline on the pin's own layer.

=====================  =====  ====================================================================  ====================
Edge, direction        Layer  Pins in order                                                         Position (um)
=====================  =====  ====================================================================  ====================
west, middle upward    M4     ``rst_n``, ``ev0_valid``, ``ev0_ready``, ``ev0_data[0]`` to ``[47]``  y 85.932 to 161.388
west, middle downward  M4     ``ev1_valid``, ``ev1_ready``, ``ev1_data[0]`` to ``[47]``             y 80.412 to 4.908
east, upward           M4     ``req_valid``, ``req_ready``, ``req_data[0]`` to ``[47]``             y 53.772 to 112.572
south, eastward        M5     ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[7]``, ``scan_out[7]``,   x 5.676 to 257.868
                              ``scan_en``, ``clk``, ``scan_in[8]``, ``scan_out[8]`` to
                              ``scan_in[15]``, ``scan_out[15]``
=====================  =====  ====================================================================  ====================

West pins are 1.49 to 1.58 um apart and east pins 1.2 um. The region memories stand 10.8 um in from the west edge, so the
event ports share the whole edge, port 0 and the reset above its middle and port 1 below it, with 5.5 um between
``ev1_valid`` and ``rst_n``. South pins lie about 3 um apart in the strips and channels between the south row of
banks, so ``scan_en`` (x 111.564 um) and ``clk`` (x 151.980 um) are a bank pair apart. The north edge has no pins.

Reserved M7 bands
-----------------

The top level owns a third of the M7 tracks over the block for its buses from the CXL front end to the flash channels. They
lie in 11 vertical bands over the full height of the block. Each band is 8.000 um wide, which is 125 M7 tracks at the
64 nm pitch, and together they hold 1,375 of the 4,118 M7 tracks (33.4%). Because each band is a whole number of tracks,
their centres are 23.936 or 24.000 um apart, 23.955 um on average.

====  ===========  =========
Band  From x (um)  To x (um)
====  ===========  =========
1     7.984        15.984
2     31.920       39.920
3     55.856       63.856
4     79.856       87.856
5     103.792      111.792
6     127.792      135.792
7     151.728      159.728
8     175.664      183.664
9     199.664      207.664
10    223.600      231.600
11    247.536      255.536
====  ===========  =========

In the block each band carries a routing obstruction on M7, and nothing of the block is drawn in a band, power included. The
check of the routed layout finds no signal, supply or pin shape on M7 inside a band. In the abstract the bands are left open.
The M7 and V7 obstructions stop 16 nm (half the M7 spacing) short of each band, which is as near as any M7 shape of the block
comes, so the top can use every track of a band, the edge tracks included. Over the block the top therefore has M7 in the
bands and nothing else below M8.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its own grid has M1 and M2 rails, M5 and M6 straps over the logic and the
memories, and M7 straps in the gaps between the bands. M8 and M9 belong to the chip grid. The block draws its part of that
grid at the chip's pitch, and these straps, across the whole block, are the supply pins of the abstract. Each strap is a bundle
of five 1.92 um fingers on a 4.4 um pitch (19.52 um across), centred on the positions below. The bundles are this wide
because sign-off takes M8 at 0.40 ohm a square. No other shape of the abstract lies on M8 or M9.

====  ==================================  =====================================
Rail  M8 straps, horizontal, y (um)       M9 straps, vertical, x (um)
====  ==================================  =====================================
VDD   25, 75, 125                         25, 75, 125, 175, 225
VSS   50, 100, 150                        50, 100, 150, 200, 250
====  ==================================  =====================================

Positions are strap centres from the block's lower-left corner. Each rail repeats every 50 um, so the block must be placed
with its corner on the chip grid's 50 um lattice, where the chip's ground straps lie on the lattice lines and its power
straps halfway between them. The top's own straps then lie on the block's pins and join them without a ring.

The chip's bumps are taken at a 50 um pitch for each rail, on the crossings of the rail's own straps. Over the block that is
15 power bumps at (25 + 50i, 25 + 50j) um and 15 ground bumps at (50 + 50i, 50 + 50j) um, for i from 0 to 4 and j from 0
to 2. A 16 um pad feeds its M9 strap wherever the strap runs under it, so we take each bump as points 2 um apart along the
strap under the pad, 9 a bump and 135 a rail. These points are the power sources of the sign-off configuration. The limit
is a static drop of 3% a rail in the block, with each 256x64 memory taken at 4.0 mW and each 128x64 memory at 3.0 mW. The
chip's own drop above the bumps adds to it. Sign-off reads 1.65% on VSS (11.6 mV, at the south-west region memory) and
0.77% on VDD (5.4 mV). How much of the VSS drop lies on the M8 straps has not been read on this layout.

Clock
-----

``clk`` enters at the south edge on M5. The block has one clock and no asynchronous domain. It runs at 1,176 ps (850 MHz)
in functional mode and at 10 ns in scan shift. The tree is built inside the block on M5 and above, and the memories' clock
pins hang on the register tree.

=======================================  ====================  ===================  =================
Figure                                   SS                    TT                   FF
=======================================  ====================  ===================  =================
register insertion, mean                                       204.6 ps
register insertion, range                                      194.0 to 217.6 ps
register skew (target 30 ps)                                   23.6 ps
memory clock pins                                              145.9 to 181.2 ps
clock slew, worst pin (target 60 ps)                           50.2 ps
clock tree path in the view              165.8 to 273.7 ps     125.6 to 203.8 ps    103.1 to 165.0 ps
``req_valid`` after ``clk``, view        395.6 ps              287.4 ps             225.8 ps
minimum period in the view (estimate)    1,046 ps              783 ps               675 ps
=======================================  ====================  ===================  =================

The typical figures come from the flow's clock check on the final layout, which times the tree without derates and over
14,077 registers. It drives ``clk`` through the constraints' BUFx4, so its latencies include that buffer. The view figures
start at the pin, with the block's derates, at zero slew on ``clk`` and the least load on ``req_valid`` (0.65 fF), and
``req_valid`` is given by its early arc, which leads the late one by 14 ps at FF to 27 ps at SS. Their low end is set by
the memories, which the clock check finds clocked up to 58.7 ps ahead of the register mean (bank 14). The specification's
Memory clock lead section gives the lead at SS and FF, up to 82.3 ps at SS, and ``make analysis-lead`` reads the same
figures on run 006's layout.

The port budgets below count from the mean clock arrival at the block's registers, not from the pin. To give the outside
the whole budget, the top must clock its own registers at the block's ports at the block's mean arrival, about 205 ps after
``clk`` reaches the pin at the typical corner. A top tree that balances against the views' clock tree paths does this.

Port budgets
------------

===  =========================================================  =============  ===========
Dir  Ports                                                      Functional     Shift
===  =========================================================  =============  ===========
in   ``ev0_valid``, ``ev0_data``, ``ev1_valid``, ``ev1_data``,  590 ps, min 0  5 ns, min 0
     ``rst_n``, ``scan_en``, ``scan_in``
in   ``req_ready``                                              470 ps, min 0  5 ns, min 0
out  ``ev0_ready``, ``ev1_ready``, ``scan_out``                 590 ps, min 0  5 ns, min 0
out  ``req_valid``, ``req_data``                                470 ps, min 0  5 ns, min 0
===  =========================================================  =============  ===========

The figures are the delays outside the block, given as input and output delays in the constraints. The event ports have
the larger budget because the CXL front end is across the die, which leaves an event input 586 ps of the period inside
the block, less the 35 ps setup uncertainty. The media scheduler is adjacent, so the request port leaves the block 706
ps. Every input is driven by a BUFx4 (LVT) and every output drives 10 fF in the constraints. Every handshake output
comes straight from a register, and every input reaches a register through at most one stage of logic.

At SS with the functional constraints, the port report of ``make handoff`` gives the worst input path 145.8 ps of setup
slack (``req_ready`` into the request queue) and the worst output 257.9 ps (``scan_out[2]``). The ready outputs have
262.4 ps or more. Hold through the inputs is 35.6 ps at SS in the same report and 14.8 ps at FF by sign-off (``ev1_data[45]``
into event port 1).

Reset
-----

``rst_n`` is synchronous and active low, sampled at the rising edge of ``clk`` and timed as an input with the event ports'
budget. The block has no reset synchronizer, so the top must deliver ``rst_n`` synchronous to ``clk``.

- ``rst_n`` must be held low for at least 8 cycles.
- ``ev0_ready``, ``ev1_ready`` and ``req_valid`` go low at the first edge that samples ``rst_n`` low. A word taken at that
  edge is discarded, as is everything inside the block.
- After ``rst_n`` is sampled high, the block clears every table in one sweep of 256 cycles and keeps the event ports not
  ready until it ends. ``ev0_ready`` rises no later than 264 cycles after the first edge that samples ``rst_n`` high.

Scan
----

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, of muxed scan flops (ASAP7 SDFH) stitched by location.
Chains 0, 5 and 10 hold 879 flops and the others 880, 14,077 in all. ``scan_en`` high selects shift at 100 MHz, and the
top must hold it at 0 in functional mode. The block gives ``scan_en`` its own buffer tree, with at most 64 loads a net.

SDFH has only an inverted output, so every flop inverts. A chain of 880 flops returns its input unchanged after 880 shifts,
and a chain of 879 returns it inverted. The scan shift run of ``make signoff`` found both on every chain of the final
netlist.

The functional constraints hold ``scan_en`` at 0, and the shift constraints hold it at 1 with the shift budgets of the table
above. The timing views set no mode, so ``scan_en`` is free in them.

Checks of the abstract
----------------------

``make handoff`` ends by reading the abstract back with the LEF reader and holding it to the final layout:

- The size equals the die.
- Every port is a pin with the same direction and shape, and no pin is extra.
- Each edge holds its pins in the order above, on its own layer, and the north edge none.
- The supply pins are the layout's M8 and M9 straps, and M8 and M9 carry no obstruction.
- M1 to M6 are obstructed over at least 99.9% of the die and over no pin shape.
- No M7 or V7 obstruction and no pin reaches into a band, and every M7 shape of the layout lies under an M7 obstruction.
- Each timing view holds one ``needlefish`` cell with the abstract's signal pins.
- Each mode's constraints hold that mode's clock period (1,176 ps or 10 ns) and ``scan_en`` value (0 or 1), and a min and
  a max delay on every signal port but ``clk``.

Every item passed, with 19,488 M7 shapes covered and 33.5% of the die open on M7. ``make check-abstract-bad`` was run on
the same views. That target gives the check an abstract with the first band closed and two pins of event port 0 swapped,
functional constraints without the delays of ``req_ready``, and the functional file in place of the shift one. The check
refuses it on the pins, the west edge's order, the M7 bands and both constraint files.

Estimates
---------

The 22 memories are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` abstracts. Each has a LEF with its pins and
obstructions and one Liberty view at the typical corner, and no layout and no transistor netlist. These results rest on
them:

- Timing. Every corner times the memories with the typical view, with a 10% derate on their delays in place of their own
  SS and FF data. The setup and hold slack of every path into or out of a memory and the minimum period in the views are
  estimates, at every corner.
- Power. The memories' power is their Liberty's, which the 128x64 views charge on every clock edge whether or not the memory
  is accessed. The drop analysis raises each pattern bank to 4.0 mW and keeps the 128x64 memories at their Liberty's
  4.72 mW, above their 3.0 mW estimate. The block's power and its static drop are therefore estimates.
- Function. The testbench and the gate-level runs use our own models of the memories, written for their pins, so the
  block's behaviour through a memory is only as right as those models.
- GDS. The memories are empty cells in the stream, so the GDS holds no memory contents. The real memory layouts must be
  merged into those cells before tape-out, and no DRC has yet seen them beside the block's own shapes.
- LVS. Sign-off takes the memories as black boxes. It compares their pins and the nets on them and checks spacing and
  shorts to their metal, but it checks nothing inside them, so the memories themselves have had no LVS.

When real memories replace the abstracts, their LEF must keep the pins, and timing, power, drop, DRC and LVS must be run
again on the block.

Sign-off
--------

Run 006 passed every check of the sign-off command on this layout (``SIGNOFF PASS needlefish: 29 passed``, with frozen,
antenna, rebuilt, levels and faults not applicable), after the flow's own checks of the clock tree, the M7 bands, the Vt
mix, the four-state reset run, the scan shift and the abstract had passed. The same run built the views and the
constraints of both modes. The release run 007 (``make release``, the same build and checks with the sign-off command's
release bars) passed as well, with 28 of 30 and 20 of 20 mutants caught by the later testbench. These items are open:

- Chip timing with the netlist and the parasitics. The views have not been compared with it.
- The abstract in a chip floorplan. No top has yet routed through the bands or to the pins.
- The memories are the kit's abstracts, so every result listed under Estimates waits for the real memories.
- No top has timed scan shift with the constraints by mode.
