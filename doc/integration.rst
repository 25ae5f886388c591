Needlefish-PFE integration notes
================================

Needlefish-PFE is the page-delta prefetch engine of the flash-backed CXL memory expander, one a chip. It is a flat ASAP7
block of 263.52 x 166.32 um with 22 memory macros around a bank crossbar, clocked from one clock. It takes page accesses
from the CXL front end on its west edge and sends prefetch requests to the media scheduler on its east edge. The same RTL
comes in two speed grades in the same outline: the 850 MHz part (sign-off configuration ``needlefish``) and the 1 GHz
grade (``needlefish_1g``).

Release 1.2 adds functional ECO 1 to both grades, as a change to their release 1.1 layouts: ``needlefish_eco1`` and
``needlefish_1g_eco1`` (see Functional ECO 1, which gives what changes for the integrator). Release 1.3 adds the compact
derivative ``needlefish_compact``, a smaller block of its own with release 1.2's function at 850 MHz (see Compact
derivative). Release 1.4 adds functional ECO 2 to the derivative, a metal-only change of its layout that adds CONTROL
bit 1 (``needlefish_compact_eco2``, see Functional ECO 2). Every other section describes the release 1.1 layouts, which
releases 1.2 to 1.4 rebuild unchanged, as
release 1.1 (commit 48769ee) built them. Its release run, run 011, rebuilt both grades from a
fresh clone with ``make release`` and passed the sign-off command with its release bars on each, with the same SHA-256
for the final DEF, the netlist, the abstract and the views as run 010. Every figure in them comes from run 010, which
built both grades from the same sources (commit 9c84e9a for the layouts), the 850 MHz part with ``make signoff-grade``
and the 1 GHz grade with the same stages, hand-off and own checks under ``GRADE=1g``. The figures were read from each
grade's final layout after the flow's scripted ECO round (the eco variant), from its views and from its reports. Where
the grades differ, both figures are given. The 850 MHz layout has 58,937 cells and the 1 GHz layout 61,114, and both
passed sign-off (see Sign-off).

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
cell, or the block's variation is counted twice. The area in the views is the cells' area (22,316 um2 at 850 MHz and
22,506 um2 at 1 GHz), not the outline, which is the abstract's size.

ASAP7 has one set of extraction rules, so both parasitics files of a grade hold the same values, except on a few nets
from the threaded extraction: 12 nets of the 850 MHz part and 17 of the 1 GHz grade. On these nets some coupling
capacitances and resistances differ (11 values of the 850 MHz part by more than 1%), and three nets of the grade have one
node more in one file than in the other. No net's total capacitance differs. We still write one file a corner so that the
top reads them as it would with real RC corners. The typical view is timed with the slow corner's file.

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

Sign-off reads these static drops (estimates, see Estimates):

====  ==================  ==================
Rail  850 MHz             1 GHz
====  ==================  ==================
VSS   1.64% (11.5 mV)     1.94% (13.6 mV)
VDD   0.76% (5.3 mV)      0.98% (6.8 mV)
====  ==================  ==================

The worst VSS point of both grades lies at the south-west region memory. How much of the VSS drop lies on the M8 straps
has not been read on either layout.

Clock
-----

``clk`` enters at the south edge on M5. The block has one clock and no asynchronous domain. It runs at 1,176 ps (850 MHz)
or 1,000 ps (1 GHz) in functional mode and at 10 ns in scan shift in both grades. The tree is built inside the block on M5
and above, and the memories' clock pins hang on the register tree.

=======================================  ======  ====================  ====================
Figure                                   Corner  850 MHz               1 GHz
=======================================  ======  ====================  ====================
register insertion, mean                 TT      217.7 ps              228.8 ps
register insertion, range                TT      207.5 to 227.5 ps     217.7 to 239.6 ps
register skew (target 30 ps)             TT      19.9 ps               22.0 ps
memory clock pins                        TT      160.3 to 188.9 ps     176.9 to 202.2 ps
clock slew, worst pin (target 60 ps)     TT      45.5 ps               46.3 ps
clock tree path in the view              SS      193.8 to 294.9 ps     216.2 to 314.4 ps
                                         TT      148.5 to 221.6 ps     164.2 to 233.7 ps
                                         FF      123.3 to 181.3 ps     135.6 to 190.2 ps
``req_valid`` after ``clk``, view        SS      416.1 ps              440.1 ps
                                         TT      304.2 ps              318.6 ps
                                         FF      240.2 ps              250.2 ps
minimum period in the view (estimate)    SS      951.4 ps              909.0 ps
                                         TT      737.5 ps              687.3 ps
                                         FF      641.8 ps              603.0 ps
=======================================  ======  ====================  ====================

The typical figures come from the flow's clock check on the final layout, which times the tree without derates and over
14,173 registers. It drives ``clk`` through the constraints' BUFx4, so its latencies include that buffer. The view figures
start at the pin, with the block's derates, at zero slew on ``clk`` and the least load on ``req_valid`` (0.39 fF at
850 MHz, 0.36 fF at 1 GHz), and ``req_valid`` is given by its early arc, which leads the late one by 12 ps at FF to 22 ps
(850 MHz) and 24 ps (1 GHz) at SS. Their low end is set by the memories, which the clock check finds clocked up to 57.4 ps
(850 MHz) and 51.9 ps (1 GHz) ahead of the register mean, both at bank 0. The specification's Memory clock lead section
derives the setting, 100 ps in both grades. On run 010's layouts ``make analysis-lead`` reads a mean pin lead at SS of
56.0 ps for the 850 MHz part (up to 85.2 ps) and 56.1 ps for the 1 GHz grade (up to 77.4 ps), and a worst write hold at
the memory pins at FF of 11.3 ps and 10.0 ps. These figures are estimates, because the memories' timing is.

The port budgets below count from the mean clock arrival at the block's registers, not from the pin. To give the outside
the whole budget, the top must clock its own registers at the block's ports at the block's mean arrival, about 218 ps
(850 MHz) or 229 ps (1 GHz) after ``clk`` reaches the pin at the typical corner. A top tree that balances against the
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

At SS with the functional constraints, the port report of ``make handoff`` gives these slacks:

====================  ==========================================  ==========================================
Path                  850 MHz                                     1 GHz
====================  ==========================================  ==========================================
worst input, setup    219.6 ps (into port 1's ready register)     75.8 ps (into port 0's buffer head)
worst output, setup   302.7 ps (``scan_out[1]``)                  136.3 ps (``scan_out[2]``)
ready outputs, setup  319.8 ps or more                            160.2 ps or more
worst input, hold     31.0 ps (``scan_in[10]``)                   34.1 ps (into port 0's second entry)
====================  ==========================================  ==========================================

The hold through the inputs at FF was not reported apart from the other paths on run 010. Sign-off's worst hold over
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
and a chain of 885 returns it inverted. The scan shift runs of run 010 found both on every chain of each grade's final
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

Every item passed on both grades, with 19,252 (850 MHz) and 21,549 (1 GHz) M7 shapes covered and 33.5% of the die open on
M7. The two abstracts of run 010 are identical, byte for byte. ``make check-abstract-bad`` was not run on run 010's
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
  sums for the shorter period, so the two netlists differ, with 45,041 cells after synthesis against 45,044. Repair uses
  0.8% SLVT cells in the grade and 1.4% in the 850 MHz part.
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
  meet: 0.9032 events a cycle a port in the sustained workload (release 1.1: 0.9285), and the shared-bank case still at
  0.493. Every other outcome at the ports is unchanged.
- The outline, pins, pin order, M7 bands and supply straps are release 1.1's, and the abstract check found the ECO's
  abstract equal to its grade's release 1.1 abstract in size, pins and obstructions (grade items of ``make
  eco1-handoff``). The views have the same names as release 1.1's and stand in ``build/needlefish_eco1/handoff`` and
  ``build/needlefish_1g_eco1/handoff``.
- 22 registers join the scan chains: each bank's ``forced_q`` and the update pipes' two 3-bit loss counts. In the
  850 MHz layout chain 7 grows to 895 flops and chain 8 to 899; in the 1 GHz layout chain 5 grows to 886, 6 to 896, 7 to
  895 and 9 to 888. Each layout holds 14,195 scan flops. A chain with an odd count returns its input inverted, and scan
  test programs must take the new lengths.
- Hold at FF is at least 10 ps in both modes, where release 1.1 had 5.5 ps and 5.9 ps. A flat top reads a block's hold
  4 to 6 ps worse than the block alone, so the ECO's repair round held it to 12 ps on extraction. The hold buffers are
  most of the ECO's added cells.

=====================================  ====================================  ====================================
Figure (sign-off, runs 012 and 013)    850 MHz ECO                           1 GHz ECO
=====================================  ====================================  ====================================
setup slack, func, SS                  +140.7 ps (release 1.1: +222.9)       +62.1 ps (release 1.1: +77.8)
setup slack, shift, SS                 +4.57 ns                              +4.57 ns
hold slack, FF, both modes             +10.6 ps                              +11.3 ps
port register skew, SS                 10.1 ps                               13.1 ps
minimum period in the view, SS         1,062.3 ps (estimate)                 956.5 ps (estimate)
clock tree path in the view, SS        194.6 to 305.2 ps                     216.5 to 315.6 ps
``req_valid`` after ``clk``, SS        414.5 ps (early arc)                  440.6 ps (early arc)
IR drop, worst rail (estimate)         1.64%                                 1.93%
power in the workload (estimate)       111.6 mW                              131.4 mW
placed cells                           64,497                                66,616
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

Ten bands of 8.000 um (125 tracks each) hold 1,250 of the 3,753 M7 tracks over the block (33.3%), over its full height,
with the same rules as the block's: an M7 obstruction in the layout, open in the abstract, nothing of the block drawn in
them, and the obstructions 16 nm short of each band.

====  ===========  =========
Band  From x (um)  To x (um)
====  ===========  =========
1     7.984        15.984
2     31.984       39.984
3     56.048       64.048
4     80.048       88.048
5     104.048      112.048
6     128.112      136.112
7     152.112      160.112
8     176.112      184.112
9     200.176      208.176
10    224.176      232.176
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

- Hold at FF is at least 10 ps in both modes, as for the ECO, and the configuration holds it as a goal.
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
00, 04, 05, 06         north pair channels (banks 0-1, 2-3, 4-5, 6-7)      40 to 207       127.4 to 130.1
07, 01, 02, 03         south pair channels (banks 8-9, 10-11, 12-13,       40 to 207       21.9 to 24.8
                       14-15)
10, 08                 west strip beside the north and the south row       7.3 to 10.3     as above
11, 09                 east strip beside the north and the south row       232.6 to 237.5  as above
12 to 17               band, west to east, below the memory row's middle   24 to 226       56.2 to 61.3
18 to 23               band, west to east, above the memory row's middle   24 to 226       91.0 to 95.8
=====================  ==================================================  ==============  ==============

An island in a pair channel stands at the channel's middle (x 40.1 to 46.7, 93.9 to 99.6, 146.7 to 153.3 and 201.0
to 206.8 um); the band's islands stand about 39 um apart, the first in region channel 0 and the last in the filter
channel. ``reports/asap7/needlefish/base/spare_cells.txt`` in the build folder lists each island's place.

Figures
~~~~~~~

=====================================  ====================================
Figure (sign-off and views, run 014)   Compact derivative
=====================================  ====================================
setup slack, func, SS                  +211.0 ps
setup slack, shift, SS                 +4.50 ns
hold slack, FF, both modes             +12.4 ps
port register skew, SS                 10.3 ps
minimum period in the view, SS         969.6 ps (estimate)
clock tree path in the view, SS        194.1 to 291.4 ps
``req_valid`` after ``clk``, SS        405.4 ps (early arc)
IR drop, VSS and VDD (estimate)        1.72% (12.0 mV) and 0.72% (5.0 mV)
power in the workload (estimate)       112.2 mW
placed cells                           58,810
=====================================  ====================================

The worst VSS point lies at region memory 0 in the west strip, as in the block. The figures of the views come from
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
derivative's views; the abstract is checked against the derivative's pin for pin and band for band.

Masks
~~~~~

The change redraws M1 to M6 and V1 to V5, which a top must make again. M1 changes only at the landings of V1 on the
cells' pins. V6, M7 and every layer above it, and every base layer, are unchanged, which the sign-off command's frozen
item checks against the derivative's final layout.

Spares
~~~~~~

Seven of the 648 spares are used, in two islands. The rest keep their inputs on their islands' tie nets.

======  ===================================================  ==================================================
Island  Used                                                 Left
======  ===================================================  ==================================================
22      SDFHx1 (``UPDATE_FIRST``), AO22x1 x2, AOI22x1,       4 INVx2, 3 NAND2x1, 2 NOR2x1, 2 AOI21x1, 2 OAI21x1,
        NOR2x1: the register, its next state, the read-back  1 AOI22x1, 2 XNOR2x1, 1 XOR2x1, 2 BUFx2, 2 BUFx4,
                                                             1 SDFHx1 (22 cells)
20      AO22x1 x2: the two walker-turn gates of the update   every kind but AO22x1 (25 cells)
        pipes' stall
others  none                                                 all 27 each (594 cells)
======  ===================================================  ==================================================

``reports/asap7/needlefish/eco2/spares_used.txt`` in the ECO's build folder lists each used spare with its place and
function. The used flop hangs on the settings group's gated clock leaf, beside ENABLE's register, and is stitched into
chain 11 just ahead of ``u_update.gen_stage[4].pair_q[64]``, which takes that chain from 887 to 888 flops and changes
its inversion. The 16 chains now hold 887 or 888 flops, 14,196 in all. Timing reports 47 spare flops as unclocked registers, one fewer than the derivative.

Figures
~~~~~~~

=====================================  ====================================  ====================================
Figure (sign-off, run 016)             Compact derivative                    ECO 2
=====================================  ====================================  ====================================
setup slack, func, SS                  +211.0 ps                             +213.4 ps
setup slack, shift, SS                 +4.50 ns                              +4.51 ns
hold slack, FF, both modes             +12.4 ps                              +12.4 ps
cells added, removed, moved, resized   (none)                                0, 0, 0, 0
nets rerouted                          (none)                                28 (22 with changed pins)
IR drop, VSS and VDD (estimate)        1.72% and 0.72%                       1.72% (12.0 mV) worst rail
power in the workload (estimate)       112.2 mW                              112.2 mW
placed cells                           58,810                                58,810
=====================================  ====================================  ====================================

The new paths (the bit into the stall, the next state and the read-back) are timed as ordinary single-cycle paths.
The update pipes' clock-gate enables, the derivative's worst class inside the block, lose 18 ps through the two stall
gates and stay above +190 ps on the flow's timing.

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

Both grades passed every applicable check of the sign-off command in run 010, after the flow's own checks of the clock
tree, the M7 bands, the Vt mix, the four-state reset run, the scan shift and the abstract had passed on each. The same
runs built the views and the constraints of both modes. Each run passed 28 checks, with frozen, antenna, rebuilt, levels
and faults not applicable, and record not applicable because the run wrote the grade's figures (``--record``) rather
than comparing them.

An earlier sign-off run of the 850 MHz part on the same layout failed two items. Its record item compared the layout
with release 1.0's figures, which the changed layout no longer matches (setup slack +222.9 ps against +138.3 ps). Its
rtl item found the next state of the filter's two ``filter_hit_q`` registers apart from the RTL's in the
register-by-register comparison, although the filter's RTL did not change. Release 1.1 listed the two registers as
retimed. They were not moved, both being plain registers, so release 1.2 listed the item for ``needlefish`` and
``needlefish_1g`` as a fault of the sign-off command in ``signoff/pending`` instead.

Run 018 found why. The item's verdict on the two registers follows its own random draw, not the netlist. On the same
final netlist and RTL, some values of ``--seed`` find both registers apart and others prove every register equal, in
all six configurations. The three that sign-off passes fail the same way under seeds 7 and 8, and ECO 2's synthesized
netlist fails before layout. The item records no state or input that separates the two designs, and a next state
compared from matching start states cannot be both proved and found apart. The rows therefore stay as faults of the
command, with those draws as their evidence. These checks stand in, run on every final netlist of release 1.1 and
ECO 2 in ``make signoff``:

- ``make filter-hit-rtl-proof`` proves the netlist's next-state cones of both flags and the enable of their clock gate
  equal to the RTL's own cones, cut at every register, in every state. ``make filter-hit-proof`` proves the same cones
  against a written reference.
- ``make cosim`` runs the bench with the RTL and the routed netlist in lockstep. It compares both flags and every
  output at each edge, and no run has shown a difference.
- ``make equiv-final`` proves each routed netlist of release 1.1 equivalent to the RTL. ECO 2's routed netlist is linked
  through its synthesis instead (``make eco2-equiv-synth`` and sign-off's equiv item), because the checker gets no answer
  on it directly.

Each of these has a bad case that must fail, and does.

=====================================  ====================================  ====================================
Figure                                 850 MHz                               1 GHz
=====================================  ====================================  ====================================
setup slack, func, SS                  +222.9 ps (``ev0_valid`` into port    +77.8 ps (``ev0_data[44]`` into port
                                       1's ready register)                   0's buffer head)
setup slack, shift, SS                 +4.57 ns                              +4.57 ns
hold slack, FF, both modes             +5.5 ps (scan hop in the queue of     +5.9 ps (scan hop in the region
                                       region memory 3)                      tracker's reorder buffer)
port register skew, SS                 10.7 ps (at most 58.8 ps)             13.7 ps (at most 50 ps)
power in the workload (estimate)       111.2 mW                              130.9 mW
DRC                                    0 (115,273 stock markers)             0 (117,124 stock markers)
mutants caught, all and control        28 of 30, 18 of 20                    28 of 30, 18 of 20
=====================================  ====================================  ====================================

These items are open for both grades:

- Chip timing with the netlist and the parasitics. The views have not been compared with it.
- The abstract in a chip floorplan. No top has yet routed through the bands or to the pins.
- The memories are the kit's abstracts, so every result listed under Estimates waits for the real memories.
- No top has timed scan shift with the constraints by mode.
- The counters' upper halves at a release. Both sign-off runs of run 010 were made before the second bench
  (``tests/counter_tb.sv``) joined the configurations, so in them two mutants in the counters' upper halves survive and
  three lines of the counters are not covered. A mutants run with that bench on the same RTL caught both (20 of 20 in
  control logic), but at a release only the design's own bench counts, and there they survive.
- Device-level LVS. The kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- DRC of the whole die. The deck ran on 92 of the die's 459 windows in each run.

For the 1 GHz grade the memories' power estimates are also open, because the requirements give them at 850 MHz only and
the grade's figures scale them with the clock. The 850 MHz part has no open item of its own.

The compact derivative passed every applicable check in run 014 (28 passed, with frozen, antenna, rebuilt, levels and
faults not applicable and record written), the rtl item included. That pass is the default draw's: under seeds 7 and 8
the item finds ``u_filter.filter_hit_q`` apart on the same netlist (run 018). Its open items are those of the block above,
with the DRC deck run on 80 of the die's 400 windows, and two of its own: its spares have not been used in a trial
metal-only ECO, and no top has used its views.

Functional ECO 2 on the derivative passed 28 checks in run 016, its frozen item included (no cell added, removed, moved
or resized, pins, their order and the outline unchanged, and V6 to Pad unchanged), and the equivalence item proves its
netlist equal to the synthesis of the patched RTL. Under the default draw its rtl item finds
``u_filter.filter_hit_q`` apart from the RTL as in the release 1.1 configurations, and under seeds 3, 5 and 7 it proves
every register equal (run 018). ``signoff/pending`` lists it with a 'tool:' reason and the checks above stand in, so
the configuration ends SIGNOFF OPEN, and with the release bars it fails that item alone. Its spares are now tried; its
other open items are the derivative's, and no top has used its views.

B0 revision
-----------

The B0 revision carries functional ECO 1's and ECO 2's function (specification, Functional ECO 1 and Functional ECO 2),
built in full from their RTL in the block's outline (specification, B0 revision). For a top that holds
``needlefish_eco1``:

- Nothing changes at the pins or in the obstructions. ``make GRADE=b0 b0-abstract`` found B0's abstract equal to
  ``needlefish_eco1``'s in size, pins (layer, shape, direction and order) and obstructions (M7 and V7 shape by shape,
  the other layers by area), and the supply straps and bump feed points are the block's. The views have the same names
  and stand in ``build/needlefish_b0/handoff``.
- The Liberty timing and power change, so the top is timed again with B0's views. CONTROL bit 1 (``UPDATE_FIRST``) now
  exists, as in ``needlefish_compact_eco2``, and the event rates and walker wait are ECO 1's while it is clear.
- The scan chains are rebuilt: 16 chains of 887 and 888 flops, each visiting its flops one clock leaf at a time, so scan
  test programs must take the new order and lengths. Each odd chain returns its input inverted.
- 24 islands of spare cells, 27 cells each, stand over the die for metal-only changes (specification, B0 revision,
  Spare cells).
- The two-port memories' clocks are gated per port, so their power in the workload fell from 4.72 mW to 1.91 to
  2.13 mW each. Sign-off carries each at no less than its estimate, which the drop analysis uses too.

=====================================  ====================================  ====================================
Figure                                 ``needlefish_b0`` (run 021)           ``needlefish_eco1`` (run 019)
=====================================  ====================================  ====================================
setup slack, func, SS                  +225.2 ps                             +140.7 ps
hold slack, FF, both modes             +11.3 ps                              +10.6 ps
minimum period in the view, SS         944.7 ps (estimate)                   1,062.3 ps (estimate)
clock tree path in the view, SS        213.4 to 307.6 ps                     194.6 to 305.2 ps
``req_valid`` after ``clk``, SS        425.9 ps (early arc)                  414.5 ps (early arc)
IR drop, worst rail (estimate)         1.24%                                 1.64%
power in the workload (estimate)       101.5 mW                              111.6 mW
standard-cell area                     9,496.0 um2                           10,015.2 um2
placed cells                           56,725                                64,497
=====================================  ====================================  ====================================
