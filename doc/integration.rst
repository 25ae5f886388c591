Needlefish-PFE integration notes
================================

Needlefish-PFE is the page-delta prefetch engine of the flash-backed CXL memory expander, one a chip. It is a flat ASAP7
block of 263.52 x 166.32 um with 22 memory macros around a bank crossbar, clocked from one clock. It takes page accesses
from the CXL front end on its west edge and sends prefetch requests to the media scheduler on its east edge. The same RTL
comes in two speed grades in the same outline: the 850 MHz part (sign-off configuration ``needlefish``) and the 1 GHz
grade (``needlefish_1g``).

Release 1.2 adds functional ECO 1 to both grades (``needlefish_eco1`` and ``needlefish_1g_eco1``, see Functional ECO 1).
Release 1.3 adds the compact derivative ``needlefish_compact``, a smaller block of its own with ECO 1's function at
850 MHz (see Compact derivative), and release 1.4 adds functional ECO 2 to it, a metal-only change of its layout that
adds CONTROL bit 1 (``needlefish_compact_eco2``, see Functional ECO 2). Release 1.6 adds the B0 revision
``needlefish_b0`` (see B0 revision).

All seven layouts were rebuilt in run 023 from the RTL with the page filter's slot, each in its own build folder, and
``make release`` holds their final DEFs to run 023's SHA-256 sums. The pins, their order, the outline, the block's M7
bands and the supply straps are unchanged. Every figure in these notes is run 023's unless it names another run. The
figures were read from each layout's final database after the flow's last round (the eco, eco1 or eco2 variant), from
its views and from its reports, and the sign-off figures come from signoff 1.6d. Where the grades differ, both figures
are given. The 850 MHz layout has 59,713 cells and the 1 GHz layout 58,911. Both grades end SIGNOFF OPEN on the item
listed as a fault of the sign-off command (see Sign-off).

Changes from release 1.0
------------------------

- A 1 GHz speed grade is built and signed off beside the 850 MHz part (see 1 GHz speed grade).
- The RTL changed in three places, and the function, latencies and rates in cycles did not. The upper 16 bits of each
  statistics counter keep their successor in a register of their own, the request queue prepares both outcomes of its
  free count from registers for ``req_ready`` to pick, and the event ports' buffer gates no longer wait for the push,
  so the event inputs reach register data pins only. The counters add 96 registers, 14,173 in all.
- All four region memories are mirrored, with their pins facing east. The event ports' registers, clock gates and the
  logic that feeds only them are held in the west strip, within 24 um of the middle of the edge.
- Pins, M7 bands, supply straps and outline are unchanged.

Changes in release 1.2
----------------------

- Functional ECO 1 bounds a walker lookup's wait at a pattern bank at 8 cycles, on both grades (see Functional ECO 1). Its
  views replace release 1.1's for a top that takes the ECO.
- The interface notes now say that port 1's event in a configuration packet's own pair is taken with the registers' old
  values. Release 1.1 behaves so too; the notes had said otherwise.
- The sign-off item that compared ``u_filter.filter_hit_q`` register by register is listed as a fault of the sign-off
  command for the release 1.1 configurations, with a proof of the two registers' cones standing in (see Sign-off).

Changes in release 1.3
----------------------

- The compact derivative, on a die of 240.192 x 151.74 um with its own pins, bands, supply straps and views (see Compact
  derivative). The earlier layouts and views are unchanged.

Changes in release 1.4
----------------------

- Functional ECO 2 on the compact derivative: CONTROL bit 1 (``UPDATE_FIRST``) turns functional ECO 1's walker stalls
  off (see Functional ECO 2). It is a metal-only change, so the derivative's base layers, pins and outline stay, and a
  top that takes it needs new masks for M1 to M6 and V1 to V5 only. Its views replace the derivative's for such a top.
- The earlier layouts and views are unchanged.

Changes in release 1.5
----------------------

- No RTL, netlist, layout or view changed. The six layouts and their views are release 1.4's.
- The sign-off item that compares the layout with the RTL register by register was found to give its verdict on
  ``u_filter.filter_hit_q`` by its own random draw (see Sign-off). The three configurations that it fails keep it as a
  fault of the command, and the checks that stand in for it now compare with the RTL itself.
- ECO 2's bench is unchanged. A copy whose bit clears one cycle late now runs against it and fails.

Changes in release 1.6
----------------------

- The B0 revision, ``needlefish_b0``, is the block to take at the 850 MHz part's place: both functional ECOs rebuilt in
  full in the same outline (see B0 revision). Its pins, pin order and obstructions equal ``needlefish_eco1``'s.
- The six earlier layouts and their views are release 1.5's, rebuilt with the same final DEFs.

Changes in release 1.7
----------------------

- The page filter places each tag in a slot that flips each bit of the page's offset with the region bit at the
  mirrored place (slot bit i is page bit i xor page bit 17-i), so streams at equal offsets in regions whose bits 8:0
  differ no longer evict each other's tags. Some offsets of two regions still share a slot (interface notes,
  Learning). Ports, registers, latencies and rates in cycles are unchanged.
- Every layout is rebuilt from that RTL in run 023, and its views replace the earlier ones. The scan chains are
  stitched again on each new placement, so scan test programs must be made again from the new netlists (see Scan and
  Functional ECO 1).
- The derivative's M7 bands are 126 tracks (8.064 um) each, 1,260 of its 3,753 tracks (see Compact derivative). The
  block's 11 bands of 125 tracks are unchanged.
- Functional ECO 2 is rebuilt as a metal-only change of the new derivative layout and uses nine spares (see Functional
  ECO 2).
- B0 feeds the two clock gates of each two-port memory from a feed buffer of that memory's own (see B0 revision).

Views
-----

``make layout`` builds the 850 MHz part and ``make GRADE=1g layout`` the 1 GHz grade, each in a build folder of its own
(``build/needlefish`` and ``build/needlefish_1g``). ``make handoff``, the last step of each, writes the grade's views
into ``handoff/`` under that folder. Every view of a grade is made from that grade's final database.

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

Both grades' views carry the same file names, the same library names and the same cell name, ``needlefish``. The top
tells them apart only by folder, so it must take every view of the chosen grade from that grade's folder.

The GDS and the netlist are copies of the flow's final results. The abstract is written from the final database by a
script of the flow and then read back by the LEF reader and checked against the layout (see Checks of the abstract).
``make handoff-figures`` prints the figures of these notes that the timing views and the abstract hold (area, clock tree
path, ``req_valid`` after ``clk``, minimum period, pins and supply straps), from the ``handoff/`` folder of either grade
(``GRADE=1g`` for the 1 GHz grade), and fails when a view or a figure cannot be read.

Each timing view is written in a session that loads only its own corner's libraries, because with several corners loaded
the model takes the slow corner's clock-to-output at every corner. The constraints for the views are the flow's own
without ``set_driving_cell``, since the model would otherwise count the input driver's delay into every arc, the clock's
included. They set no mode, so ``scan_en`` is free and the scan ports keep their arcs. Note that the views carry the
block's own derates (5% on cells and nets, 10% on the memories). The top should set no derate on the ``needlefish``
cell, or the block's variation is counted twice. The area in the views is the cells' area (22,351 um2 at 850 MHz and
22,318 um2 at 1 GHz), not the outline, which is the abstract's size.

ASAP7 has one set of extraction rules, so both parasitics files of a grade hold the same values, except on a few nets
from the threaded extraction: 9 nets of the 850 MHz part and 12 of the 1 GHz grade. On these nets some coupling
capacitances and resistances differ (17 values of the 850 MHz part by more than 1%, none of the 1 GHz grade), and one net
of the 850 MHz part has one node more in one file than in the other. No net's total capacitance differs. We still write
one file a corner so that the top reads them as it would with real RC corners. The typical view is timed with the slow
corner's file.

The constraints of each mode are our SDC, read in ``func`` or ``shift`` mode on the final layout once the tree is built
and written out resolved, each in a session of its own. The functional file holds ``scan_en`` at 0 with the grade's clock
(1,176 ps or 1,000 ps) and the functional budgets, and the shift file holds it at 1 with the 10 ns clock and the shift
budgets (see Port budgets). In both files the port delays refer to the clock pin of the same register, the one that lies
at the mean clock arrival, so neither needs a helper script. The top times each of its modes with the block's file of
that mode.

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
``ev1_valid`` and ``rst_n``. Each port's registers stand in the strip between the edge and the memories, port 0 from
y 83.16 to 107.16 um and port 1 from y 59.16 to 83.16 um. South pins lie about 3 um apart in the strips and channels
between the south row of banks, so ``scan_en`` (x 111.564 um) and ``clk`` (x 151.980 um) are a bank pair apart. The north
edge has no pins.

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
check of each grade's routed layout finds no signal, supply or pin shape on M7 inside a band. In the abstract the bands are
left open. The M7 and V7 obstructions stop 16 nm (half the M7 spacing) short of each band, which is as near as any M7 shape
of the block comes, so the top can use every track of a band, the edge tracks included. Over the block the top therefore
has M7 in the bands and nothing else below M8.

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
strap under the pad, 9 a bump and 135 a rail. These points are the power sources of the sign-off configurations. The limit
is a static drop of 3% a rail in the block. At 850 MHz each 256x64 memory is taken at 4.0 mW and each 128x64 memory at
3.0 mW. At 1 GHz these estimates scale with the clock to 4.71 mW a 256x64 memory and at most 3.53 mW a 128x64 memory. The
chip's own drop above the bumps adds to the block's.

Sign-off reads these static drops on run 023's layouts (estimates, see Estimates):

====  ==================  ==================
Rail  850 MHz             1 GHz
====  ==================  ==================
VSS   1.65% (11.6 mV)     1.93% (13.5 mV)
VDD   0.76% (5.3 mV)      0.92% (6.5 mV)
====  ==================  ==================

The worst VSS point of both grades lies at the south-west region memory (region memory 2). How much of the VSS drop
lies on the M8 straps has not been read on either layout.

Clock
-----

``clk`` enters at the south edge on M5. The block has one clock and no asynchronous domain. It runs at 1,176 ps (850 MHz)
or 1,000 ps (1 GHz) in functional mode and at 10 ns in scan shift in both grades. The tree is built inside the block on M5
and above, and the memories' clock pins hang on the register tree.

=======================================  ======  ====================  ====================
Figure                                   Corner  850 MHz               1 GHz
=======================================  ======  ====================  ====================
register insertion, mean                 TT      210.9 ps              216.6 ps
register insertion, range                TT      202.9 to 223.9 ps     206.3 to 228.8 ps
register skew (target 30 ps)             TT      20.9 ps               22.6 ps
memory clock pins                        TT      159.8 to 183.2 ps     160.2 to 193.5 ps
clock slew, worst pin (target 60 ps)     TT      44.7 ps               45.0 ps
clock tree path in the view              SS      181.4 to 283.2 ps     179.6 to 282.0 ps
                                         TT      138.7 to 207.6 ps     139.0 to 212.8 ps
                                         FF      114.3 to 164.6 ps     115.9 to 174.9 ps
``req_valid`` after ``clk``, view        SS      400.8 ps              458.9 ps
                                         TT      291.1 ps              335.6 ps
                                         FF      228.4 ps              265.2 ps
minimum period in the view (estimate)    SS      952.7 ps              905.2 ps
                                         TT      729.5 ps              702.3 ps
                                         FF      636.0 ps              614.3 ps
=======================================  ======  ====================  ====================

The typical figures come from the flow's clock check on the final layout, which times the tree without derates and over
14,173 registers. It drives ``clk`` through the constraints' BUFx4, so its latencies include that buffer. The view figures
come from ``make handoff-figures``. They start at the pin, with the block's derates, at zero slew on ``clk`` and the least
load on ``req_valid`` (1.10 fF at 850 MHz, 2.20 fF at 1 GHz), and ``req_valid`` is given by its early arc, which leads
the late one by 13 ps at FF to 25 ps at SS (850 MHz) and by 12 ps to 24 ps (1 GHz). Their low end is set by the
memories, which the clock check finds clocked up to 51.2 ps (850 MHz, bank 13) and 56.4 ps (1 GHz, bank 1) ahead of the
register mean. The specification's Memory clock lead section derives the setting, 100 ps in both grades. On run 023's
layouts ``make analysis-lead`` reads a mean pin lead at SS of 54.7 ps for the 850 MHz part (up to 78.2 ps) and 58.3 ps
for the 1 GHz grade (up to 83.5 ps), and a worst write hold at the memory pins at FF of 8.1 ps and 11.5 ps. These
figures are estimates, because the memories' timing is.

The port budgets below count from the mean clock arrival at the block's registers, not from the pin. To give the outside
the whole budget, the top must clock its own registers at the block's ports at the block's mean arrival, about 211 ps
(850 MHz) or 217 ps (1 GHz) after ``clk`` reaches the pin at the typical corner. A top tree that balances against the
views' clock tree paths does this.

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

The figures are the delays outside the block, given as input and output delays in the constraints, and are the same in
both grades. The event ports have the larger budget because the CXL front end is across the die, which leaves an event
input 586 ps of the period inside the block at 850 MHz and 410 ps at 1 GHz, less the 35 ps setup uncertainty. The media
scheduler is adjacent, so the request port leaves the block 706 ps and 530 ps. Every input is driven by a BUFx4 (LVT) and
every output drives 10 fF in the constraints. Every handshake output comes straight from a register, and every input
reaches a register through at most one stage of logic.

At SS with the functional constraints, the port report of ``make handoff`` gives these slacks on run 023's layouts:

====================  ==========================================  ==========================================
Path                  850 MHz                                     1 GHz
====================  ==========================================  ==========================================
worst input, setup    217.4 ps (into port 0's ready register)     61.2 ps (into port 1's buffer head)
worst output, setup   275.2 ps (``scan_out[6]``)                  147.8 ps (``scan_out[15]``)
ready outputs, setup  318.0 ps or more                            161.2 ps or more
worst input, hold     38.5 ps (into port 0's second entry)        26.7 ps (into port 0's second entry)
====================  ==========================================  ==========================================

The hold through the inputs at FF was not reported apart from the other paths on run 023. Sign-off's worst hold over
all paths at FF (see Sign-off) is a lower bound for it.

Reset
-----

``rst_n`` is synchronous and active low, sampled at the rising edge of ``clk`` and timed as an input with the event ports'
budget. The block has no reset synchronizer, so the top must deliver ``rst_n`` synchronous to ``clk``.

- ``rst_n`` must be held low for at least 8 cycles.
- ``ev0_ready``, ``ev1_ready`` and ``req_valid`` go low at the first edge that samples ``rst_n`` low. A word taken at that
  edge is discarded, as is everything inside the block.
- After ``rst_n`` is sampled high, the block clears every table in one sweep of 256 cycles and keeps the event ports not
  ready until it ends. ``ev0_ready`` rises no later than 264 cycles after the first edge that samples ``rst_n`` high.

These counts hold in both grades.

Scan
----

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, of muxed scan flops (ASAP7 SDFH) stitched by location.
In both grades chains 0, 5 and 10 hold 885 flops and the others 886, 14,173 in all. ``scan_en`` high selects shift at
100 MHz, and the top must hold it at 0 in functional mode. The block gives ``scan_en`` its own buffer tree, with at most 64
loads a net.

SDFH has only an inverted output, so every flop inverts. A chain of 886 flops returns its input unchanged after 886 shifts,
and a chain of 885 returns it inverted. The scan shift runs of run 023 found both on every chain of each grade's final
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
- Each mode's constraints hold that mode's clock period (the grade's functional period or 10 ns) and ``scan_en`` value
  (0 or 1), and a min and a max delay on every signal port but ``clk``.

For the 1 GHz grade the check also holds the abstract to the 850 MHz part's, which must therefore be built first. The
grade's abstract must have the same size, every pin with the same direction and shape and none extra, and the same
obstructions on eight layers, M7 and V7 shape by shape.

Every item passed on both grades, with 19,337 (850 MHz) and 17,980 (1 GHz) M7 shapes covered and 33.5% of the die open on
M7. The two abstracts of run 023 are identical, byte for byte. ``make check-abstract-bad`` was not run on run 023's
views. On release 1.0's views it gave the check an abstract with the first band closed and two pins of event port 0
swapped, functional constraints without the delays of ``req_ready``, and the functional file in place of the shift one,
and the check refused it on the pins, the west edge's order, the M7 bands and both constraint files.

1 GHz speed grade
-----------------

The 1 GHz grade serves the expander's faster bin. It is the same RTL as the 850 MHz part, with the same function and the
same latencies and rates in cycles, in the same outline, with the same pins, M7 bands and supply straps. Its abstract is
the 850 MHz part's, so either grade drops into the same place at the top with the same routing round it. What changes is
the clock and what is timed against it:

- The functional constraints hold the 1,000 ps clock. Shift stays at 10 ns.
- The port budgets stay the same in absolute time, so the grade leaves less of the period inside the block (see Port
  budgets). Its worst setup path at SS is an event input, so its margin lies in the time that the budget leaves inside.
- The grade has its own netlist, layout and views, built in its own folder from the same sources. Synthesis builds the
  sums for the shorter period, so the two netlists differ, with 45,328 cells after synthesis against 45,152. Repair uses
  0.5% SLVT cells in the grade and 2.1% in the 850 MHz part.
- The memories' power estimates scale with the clock (see Power and the specification's Memory power at 1 GHz), and the
  block draws more in the workload (see Sign-off).
- The memory clock lead stays at 100 ps. The write hold at FF sets it, and that hold does not depend on the period.

Every figure in the other sections is given for the grade where it differs from the 850 MHz part's.

Functional ECO 1
----------------

The ECO changes the pattern banks' arbitration and the update pipes' admission (specification, Functional ECO 1). For a
top that takes it:

- A walker lookup waits at most 8 cycles at a bank, so it takes at most 13 cycles. Where a lookup waits behind an update,
  the pairs that touch that bank are held, so the event ports run a little slower under update traffic that the walkers
  meet: 0.9032 events a cycle a port in the sustained workload (without the ECO: 0.9285), and the shared-bank case still
  at 0.493. Every other outcome at the ports is unchanged.
- The outline, pins, pin order, M7 bands and supply straps are the block's. The abstract check found each ECO's
  abstract equal to its grade's in size, pins and obstructions (grade items of ``make eco1-handoff``), and the ECOs'
  abstracts of run 023 are the grades' byte for byte. The views have the same names as the grades' and stand in
  ``build/needlefish_eco1/handoff`` and ``build/needlefish_1g_eco1/handoff``.
- 22 registers join the scan chains: each bank's ``forced_q`` and the update pipes' two 3-bit loss counts. In the
  850 MHz layout chain 6 grows to 891 flops, 7 to 902 and 8 to 887; in the 1 GHz layout chain 7 grows to 895 and 8 to
  899. Each layout holds 14,195 scan flops. A chain with an odd count returns its input inverted, and scan test
  programs must take the new lengths.
- Hold at FF is +11.3 ps at 850 MHz and +9.6 ps at 1 GHz in both modes, where the grades without the ECO have 5.9 ps
  and 5.3 ps. A flat top reads a block's hold 4 to 6 ps worse than the block alone, so the ECO's repair round holds it
  to 12 ps on the flow's extraction; sign-off reads the 1 GHz grade's fast corner 2.4 ps lower, under the 10 ps that
  the project aims for (no limit of the configuration). The hold buffers are most of the ECO's added cells.

=====================================  ====================================  ====================================
Figure (sign-off and views, run 023)   850 MHz ECO                           1 GHz ECO
=====================================  ====================================  ====================================
setup slack, func, SS                  +69.3 ps (without the ECO: +222.5)    +28.3 ps (without the ECO: +60.2)
setup slack, shift, SS                 +4.53 ns                              +4.61 ns
hold slack, FF, both modes             +11.3 ps                              +9.6 ps
port register skew, SS                 12.5 ps                               16.2 ps
minimum period in the view, SS         1,137.1 ps (estimate)                 989.8 ps (estimate)
clock tree path in the view, SS        181.7 to 284.9 ps                     180.9 to 287.8 ps
``req_valid`` after ``clk``, SS        401.1 ps (early arc)                  462.4 ps (early arc)
IR drop, worst rail (estimate)         1.65%                                 1.93%
power in the workload (estimate)       111.9 mW                              131.1 mW
placed cells                           65,040                                64,814
=====================================  ====================================  ====================================

Compact derivative
------------------

The compact derivative is release 1.2's function (functional ECO 1 included) on a smaller block, at 850 MHz only, for a
top that needs the area (specification, Compact derivative). Its interface, ports, modes, constraints and port budgets
are release 1.2's at 850 MHz, and its function and rates are the 850 MHz ECO's. Its outline, pin positions, bands, supply
straps and views are its own, so it does not drop into the block's place, and its views stand in
``build/needlefish_compact/handoff`` under the same names as the block's.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 240.192 x 151.74 um (36,446.7 um2), with the core 2.16 um in from each edge. The abstract declares no
symmetry and is placed in R0. Pins keep the block's layers, size, edges and order:

=====================  =====  ====================================================================  ====================
Edge, direction        Layer  Pins in order                                                         Position (um)
=====================  =====  ====================================================================  ====================
west, middle upward    M4     ``rst_n``, ``ev0_valid``, ``ev0_ready``, ``ev0_data[0]`` to ``[47]``  y 78.540 to 146.892
west, middle downward  M4     ``ev1_valid``, ``ev1_ready``, ``ev1_data[0]`` to ``[47]``             y 73.164 to 4.860
east, upward           M4     ``req_valid``, ``req_ready``, ``req_data[0]`` to ``[47]``             y 46.476 to 105.276
south, eastward        M5     ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[15]``,                   x 5.292 to 234.876
                              ``scan_out[15]``, with ``scan_en`` (x 100.236) and ``clk``
                              (x 139.980) between chains 7 and 8
=====================  =====  ====================================================================  ====================

West pins are 1.344 to 1.440 um apart, with 5.376 um between ``ev1_valid`` and ``rst_n``, and east pins 1.2 um. South
pins lie 2.256 to 2.304 um apart in the strips and the channels between the south banks.

Reserved M7 bands
~~~~~~~~~~~~~~~~~

Ten bands of 8.064 um (126 tracks each) run over the full height of the die and hold 1,260 of its 3,753 M7 tracks
(33.6%, where a third is 1,251). Their centres are 24.000 or 24.064 um apart. They follow the block's rules: an M7
obstruction in the layout, open in the abstract, nothing of the derivative drawn in them, and the obstructions 16 nm
short of each band.

====  ===========  =========
Band  From x (um)  To x (um)
====  ===========  =========
1     7.984        16.048
2     31.984       40.048
3     55.984       64.048
4     80.048       88.112
5     104.048      112.112
6     128.048      136.112
7     152.048      160.112
8     176.112      184.176
9     200.112      208.176
10    224.112      232.176
====  ===========  =========

Power
~~~~~

The grid has the block's form and the chip grid's phase: M8 and M9 bundles of five 1.92 um fingers on 4.4 um, each rail
every 50 um from the block's lower-left corner, which must lie on the chip grid's 50 um lattice.

====  ==================================  =====================================
Rail  M8 straps, horizontal, y (um)       M9 straps, vertical, x (um)
====  ==================================  =====================================
VDD   25, 75, 125                         25, 75, 125, 175, 225
VSS   50, 100, 143.4 (two fingers)        50, 100, 150, 200
====  ==================================  =====================================

The top VSS bundle keeps the two fingers that lie inside the die, so its centre moves to 143.4 um. Over the block that is
15 power bumps at (25 + 50i, 25 + 50j) um for i from 0 to 4 and j from 0 to 2, and 12 ground bumps at (50 + 50i,
50 + 50j) um for i from 0 to 3; the ground column at x = 250 um lies off the die. The 16 um pads give 135 feed points on
VDD and 92 on VSS (the bumps at y = 150 um feed 5 points each), which are the power sources of the configuration.

Clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~

- Hold at FF is at least 10 ps in both modes, as for the ECO, and the configuration holds it as a goal. The flow's last
  repair round on extraction holds 15 ps.
- The 16 chains have 887 or 888 flops (14,195 in all), each visiting its flops one clock leaf at a time, and each
  scan port has a buffer of its own. A chain with an odd count returns its input inverted.
- 648 spare cells in 24 islands with 24 tie cells are named ``spare_NN_KIND_N`` and ``spare_NN_tielo``; their inputs are
  tied low and their outputs open. The 48 spare flops have their clock tied low, so timing reports them as unclocked
  registers, and no chain holds them.

Each island holds 27 spares (4 INVx2, 3 NAND2x1, 3 NOR2x1, 2 each of AOI21x1, OAI21x1, AOI22x1, AO22x1, XNOR2x1,
BUFx2, BUFx4 and SDFHx1, and one XOR2x1) and its tie cell. The islands stand, in the final layout:

=====================  ==================================================  ==============  ==============
Islands                Place                                               x (um)          y (um)
=====================  ==================================================  ==============  ==============
00, 04, 05, 06         north pair channels (banks 0-1, 2-3, 4-5, 6-7)      40 to 207       126.9 to 129.9
07, 01, 02, 03         south pair channels (banks 8-9, 10-11, 12-13,       40 to 207       21.9 to 25.1
                       14-15)
10, 08                 west strip beside the north and the south row       7.6 to 10.4     as above
11, 09                 east strip beside the north and the south row       232.7 to 237.4  as above
12 to 17               band, west to east, below the memory row's middle   24 to 225       55.1 to 61.6
18 to 23               band, west to east, above the memory row's middle   24 to 225       90.7 to 95.6
=====================  ==================================================  ==============  ==============

Positions are the cells' origins. An island in a pair channel stands at the channel's middle (x 40.3 to 46.3, 94.0 to
99.6, 147.4 to 153.6 and 201.0 to 206.9 um); the band's islands stand about 39 um apart, the first in region channel 0
and the last in the filter channel. ``reports/asap7/needlefish/base/spare_cells.txt`` in the build folder lists each
island's place.

Figures
~~~~~~~

=====================================  ====================================
Figure (sign-off and views, run 023)   Compact derivative
=====================================  ====================================
setup slack, func, SS                  +196.8 ps
setup slack, shift, SS                 +4.57 ns
hold slack, FF, both modes             +12.4 ps
port register skew, SS                 8.0 ps
minimum period in the view, SS         967.1 ps (estimate)
clock tree path in the view, SS        172.0 to 282.3 ps
``req_valid`` after ``clk``, SS        393.4 ps (early arc)
IR drop, VSS and VDD (estimate)        1.71% (12.0 mV) and 0.72% (5.0 mV)
power in the workload (estimate)       112.3 mW
placed cells                           58,956
=====================================  ====================================

The worst VSS point lies at region memory 0, on the west side as in the block. The figures of the views come from
``make GRADE=compact handoff-figures``.

Functional ECO 2
----------------

``needlefish_compact_eco2`` is the compact derivative with CONTROL bit 1, ``UPDATE_FIRST`` (interface notes, Functional
ECO 2). At reset the bit is 0 and the block behaves as the derivative, with functional ECO 1's bound on a walker's
wait. A top that needs the event rate more than lookahead freshness sets it: the sustained workload then runs at 0.9263
events a cycle on each port against 0.9032, and a walker lookup can wait without bound under sustained update traffic
to its bank. Every CONTROL write now loads the bit, so software that wrote 0xFFFF to CONTROL must write 0x0001.

The change is metal-only. Every cell, tap and fill cell stands where it stood in the derivative, with its master, and
the pins, their order, the outline, the M7 bands and the supply grid are the derivative's. Views are written from the
ECO's layout (``make GRADE=compact eco2-handoff``, ``build/needlefish_compact_eco2/handoff``) and replace the
derivative's views. The abstract is checked against the derivative's pin for pin and band for band, and run 023's
equals it byte for byte.

Masks
~~~~~

The change redraws M1 to M6 and V1 to V5, which a top must make again. M1 changes only at the landings of V1 on the
cells' pins. V6, M7 and every layer above it, and every base layer, are unchanged, which the sign-off command's frozen
item checks against the derivative's final layout.

Spares
~~~~~~

Nine of the 648 spares are used, in four islands. The rest keep their inputs on their islands' tie nets.

======  ===================================================  ==================================================
Island  Used                                                 Left
======  ===================================================  ==================================================
16      SDFHx1 (``UPDATE_FIRST``), BUFx2, AO22x1, NOR2x1,    3 INVx2, 3 NAND2x1, 2 NOR2x1, 2 AOI21x1, 2 OAI21x1,
        INVx2: the register, its scan hop, its next state    2 AOI22x1, 1 AO22x1, 2 XNOR2x1, 1 XOR2x1, 1 BUFx2,
        and the bit for slot 1's walker stall                2 BUFx4, 1 SDFHx1 (22 cells)
15      AOI22x1: bit 1 of a CONTROL read-back                every kind, one AOI22x1 fewer (26 cells)
22      AO22x1: response bit 1 with the CONTROL term         every kind, one AO22x1 fewer (26 cells)
14      AO22x1 x2: the two walker stalls of the update       every kind but AO22x1 (25 cells)
        pipes
others  none                                                 all 27 each (540 cells)
======  ===================================================  ==================================================

``reports/asap7/needlefish/eco2/spares_used.txt`` in the ECO's build folder lists each used spare with its place and
function. The used flop, ``spare_16_flop_0``, hangs on the settings group's gated clock with ENABLE's register. It is
stitched into chain 11 between ``u_walker1.gen_context[3].page[26]`` and ``u_walker1.gen_context[3].host[5]``, with the
spare BUFx2 on the hop into it for hold, which takes that chain from 887 to 888 flops and changes its inversion. The 16
chains now hold 887 or 888 flops, 14,196 in all. Timing reports 47 spare flops as unclocked registers, one fewer than
the derivative.

Figures
~~~~~~~

=====================================  ====================================  ====================================
Figure (run 023)                       Compact derivative                    ECO 2
=====================================  ====================================  ====================================
setup slack, func, SS, flow's timing   +194.8 ps                             +194.7 ps
hold slack, FF, flow's timing          +15.0 ps                              +15.0 ps
cells added, removed, moved, resized   (none)                                0, 0, 0, 0
nets routed again                      (none)                                26
minimum period in the view, SS         967.1 ps (estimate)                   967.1 ps (estimate)
clock tree path in the view, SS        172.0 to 282.3 ps                     172.0 to 282.3 ps
``req_valid`` after ``clk``, SS        393.4 ps (early arc)                  393.5 ps (early arc)
placed cells                           58,956                                58,956
=====================================  ====================================  ====================================

The slacks are the flow's own, on its extraction, and the derivative's sign-off figures are under Compact derivative.
ECO 2's sign-off figures of run 016 were read on the earlier derivative layout and were not measured again on run 023's,
so none is given here.

The new paths (the bit into the stall, the next state and the read-back) are timed as ordinary single-cycle paths. On
run 023's layouts ``make analysis-setup`` at SS finds every endpoint class of the ECO within 1.4 ps of the derivative's,
with the update pipes' clock-gate enables at +210.6 ps in both.

Estimates
---------

The 22 memories are the kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` abstracts. Each has a LEF with its pins and
obstructions and one Liberty view at the typical corner, and no layout and no transistor netlist. These results rest on
them, in both grades:

- Timing. Every corner times the memories with the typical view, with a 10% derate on their delays in place of their own
  SS and FF data. The setup and hold slack of every path into or out of a memory, the memory clock lead figures and the
  minimum period in the views are estimates, at every corner.
- Power. The memories' power is their Liberty's, which the 128x64 views charge on every clock edge whether or not the memory
  is accessed. The drop analysis raises each pattern bank from its Liberty's 2.42 mW (850 MHz) or 2.83 mW (1 GHz) to its
  estimate, and keeps the 128x64 memories at their Liberty's 4.72 mW or 5.53 mW, above their estimates. The 1 GHz
  estimates are the 850 MHz ones scaled with the clock, not figures of the requirements. The block's power and its
  static drop are therefore estimates.
- Function. The testbench and the gate-level runs use our own models of the memories, written for their pins, so the
  block's behaviour through a memory is only as right as those models.
- GDS. The memories are empty cells in the stream, so the GDS holds no memory contents. The real memory layouts must be
  merged into those cells before tape-out, and no DRC has yet seen them beside the block's own shapes.
- LVS. Sign-off takes the memories as black boxes. It compares their pins and the nets on them and checks spacing and
  shorts to their metal, but it checks nothing inside them, so the memories themselves have had no LVS.

When real memories replace the abstracts, their LEF must keep the pins, and timing, power, drop, DRC and LVS must be run
again on both grades.

Sign-off
--------

The sign-off command (signoff 1.6d) was run on both grades' run 023 layouts, after the flow's own checks of the clock
tree, the M7 bands, the Vt mix, the four-state reset run, the scan shift and the abstract had passed on each. The same
flow runs built the views and the constraints of both modes. Each grade ended SIGNOFF OPEN, 27 checks passing, with
frozen, antenna, rebuilt, levels and faults not applicable, record not applicable because the run wrote the grade's
figures (``--record``), and the rtl item open under its pending row (below).

The rtl item compares the layout with the RTL register by register and finds the next state of the filter's two
``filter_hit_q`` registers apart from the RTL's, although both are plain registers and neither is retimed.
``signoff/pending`` lists the item for ``needlefish``, ``needlefish_1g`` and ``needlefish_compact_eco2`` as a fault of
the sign-off command.

Run 018 found why. The item's verdict on the two registers follows its own random draw, not the netlist. On the same
final netlist and RTL, some values of ``--seed`` find both registers apart and others prove every register equal, in
all six configurations of that run. The three that sign-off passed then failed the same way under seeds 7 and 8, and
ECO 2's synthesized netlist fails before layout. The item records no state or input that separates the two designs, and
a next state compared from matching start states cannot be both proved and found apart. On run 023's final netlists the
default draw again finds both registers apart on both grades, and ``--seed 1`` proves every register equal on the
850 MHz part's. The rows therefore stay as faults of the command, with those draws as their evidence. These checks
stand in, run on the final netlists in ``make signoff``:

- ``make filter-hit-rtl-proof`` proves the netlist's next-state cones of both flags and the enable of their clock gate
  equal to the RTL's own cones, cut at every register, in every state. ``make filter-hit-proof`` proves the same cones
  against a written reference.
- ``make cosim`` runs the bench with the RTL and the routed netlist in lockstep. It compares both flags and every
  output at each edge, and no run has shown a difference.
- ``make equiv-final`` proves the routed netlists of both grades and of B0 equivalent to the RTL. ECO 2's routed
  netlist is linked through its synthesis instead (``make eco2-equiv-synth`` and sign-off's equiv item), because the
  checker gets no answer on it directly.

Each of these has a bad case that must fail, and does.

=====================================  ====================================  ====================================
Figure (sign-off, run 023)             850 MHz                               1 GHz
=====================================  ====================================  ====================================
setup slack, func, SS                  +222.5 ps (``ev0_valid`` into port    +60.2 ps (``ev1_data[43]`` into port
                                       0's ready register)                   1's buffer head)
setup slack, shift, SS                 +4.53 ns                              +4.61 ns
hold slack, FF, both modes             +5.9 ps (scan hop in pattern bank 0)  +5.3 ps (scan hop in the region
                                                                             tracker's entries)
port register skew, SS                 13.1 ps (at most 58.8 ps)             16.5 ps (at most 50 ps)
power in the workload (estimate)       111.4 mW                              130.5 mW
DRC                                    0 (116,568 stock markers)             0 (114,302 stock markers)
mutants caught, all and control        26 of 30, 18 of 20                    26 of 30, 18 of 20
=====================================  ====================================  ====================================

The mutant counts are the design's own bench's, which is what binds at a release.

These items are open for both grades:

- Chip timing with the netlist and the parasitics. The views have not been compared with it.
- The abstract in a chip floorplan. No top has yet routed through the bands or to the pins.
- The memories are the kit's abstracts, so every result listed under Estimates waits for the real memories.
- No top has timed scan shift with the constraints by mode.
- The counters' upper halves at a release. Two control mutants in the counters' upper halves are caught only by the
  second bench (``tests/counter_tb.sv``), which brings the control logic to 20 of 20, but at a release only the
  design's own bench counts, and there they survive.
- Device-level LVS. The kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- DRC of the whole die. The deck ran on 92 of the die's 459 windows in each run.

For the 1 GHz grade the memories' power estimates are also open, because the requirements give them at 850 MHz only and
the grade's figures scale them with the clock. The 850 MHz part has no open item of its own.

The compact derivative passed the sign-off command with its release bars on run 023's layout (SIGNOFF PASS, 29 passed,
with frozen, antenna, rebuilt, levels and faults not applicable). Its open items are those
of the block above, with the DRC deck run on 80 of the die's 400 windows (run 023),
and one of its own: no top has used its views.

Functional ECO 2 ended SIGNOFF OPEN on run 023's layout (28 passed, the rtl item open under its pending row), its frozen
item included. The frozen item checks that no
cell is added, removed, moved or resized, that the pins, their order and the outline are unchanged, and that V6 to Pad
are unchanged, and its equivalence item compares its netlist with the synthesis of the patched RTL. Its rtl item is
listed in ``signoff/pending`` with a 'tool:' reason from run 018's draws, and the checks above stand in. Its other open
items are the derivative's, and no top has used its views.

B0 revision
-----------

The B0 revision carries functional ECO 1's and ECO 2's function (specification, Functional ECO 1 and Functional ECO 2),
built in full from their RTL in the block's outline (specification, B0 revision). For a top that holds
``needlefish_eco1``:

- Nothing changes at the pins or in the obstructions. B0's abstract of run 023 is ``needlefish_eco1``'s byte for
  byte, and the supply straps and bump feed points are the block's. The views have the same names and stand in
  ``build/needlefish_b0/handoff``.
- The Liberty timing and power change, so the top is timed again with B0's views. CONTROL bit 1 (``UPDATE_FIRST``) now
  exists, as in ``needlefish_compact_eco2``, and the event rates and walker wait are ECO 1's while it is clear.
- The scan chains are rebuilt: 16 chains of 887 and 888 flops (chains 3, 7, 11 and 15 hold 888), each visiting its
  flops one clock leaf at a time, so scan test programs must take the new order and lengths. A chain with an odd count
  returns its input inverted.
- 24 islands of spare cells, 27 cells each, stand over the die for metal-only changes (specification, B0 revision,
  Spare cells).
- The two-port memories' clocks are gated per port. Each such memory has a BUFx12f feed buffer of its own that drives
  both its clock gates, which stand beside the memory. The clock pins of region memories 0 and 3 (west) arrive 37.4 and
  40.0 ps after the bank pins' mean at SS, within the tolerance of 45 ps, and the other two-port memories' pins arrive
  within 25 ps of it. The flow's last repair round on extraction holds 15 ps of FF hold, as in the derivative.
- In the workload the two-port memories draw 1.91 to 2.17 mW each, against 4.72 mW without the gates (sign-off's power
  item, run 023). Sign-off carries each memory at no less than its estimate, which the drop analysis uses too.

=====================================  ====================================  ====================================
Figure                                 ``needlefish_b0``                     ``needlefish_eco1``
=====================================  ====================================  ====================================
setup slack, func, SS                  +199.1 ps                             +69.3 ps
hold slack, FF, both modes             +12.4 ps                              +11.3 ps
minimum period in the view, SS         979.9 ps (estimate)                   1,137.1 ps (estimate)
clock tree path in the view, SS        166.7 to 275.0 ps                     181.7 to 284.9 ps
``req_valid`` after ``clk``, SS        415.2 ps (early arc)                  401.1 ps (early arc)
IR drop, worst rail (estimate)         1.24%                                 1.65%
power in the workload (estimate)       101.3 mW                              111.9 mW
standard-cell area                     9,571.5 um2                           10,039.5 um2
placed cells                           57,392                                65,040
=====================================  ====================================  ====================================

Every figure of the table is run 023's. B0 passed the sign-off command with its release bars
(SIGNOFF PASS, 29 passed, with frozen, antenna, rebuilt, levels and faults not applicable).
