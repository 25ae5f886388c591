012 Functional ECO 1: bounded walker wait on both grades' release 1.1 layouts
=============================================================================

ECO 1 bounds a walker lookup's wait at a pattern bank at 8 cycles (specification, Functional ECO 1). It was built in
this checkout at 8 threads as ``make eco1-layout`` on each grade's release 1.1 database (commit acee622's layouts, which
``make layout`` rebuilds unchanged), then judged by the sign-off command on ``needlefish_eco1``. This record covers the
choice of the rule, the layout attempts and the failures met on the way.

Rule
----

Each candidate was run on the release 1.1 bench with the patched RTL (Verilator, ``-O0``). The bound needs the pipes to
act from a walker's first lost cycle; the candidates differ in what counts as a loss and what is stalled.

==========================================================  ==========  ==========  ============================
Candidate                                                    workload    conflict    bound
==========================================================  ==========  ==========  ============================
release 1.1                                                  0.9285      0.50        none
stall on a read or a possibly full buffer, or both walkers   0.8938      0.137       8, but conflict fails
  at one bank; buffer level estimated
the same with the forced drain exact, no both-walkers term   0.9007      0.493       9 with both walkers
  (read term and forced drain)
forced drain exact, read term, both walkers after a loss     0.9000      0.264       8, but conflict fails
forced drain exact, read term, both walkers after 7 losses   0.9032      0.493       8 (chosen)
forced drain exact only                                      0.9209      0.499       none (read bursts)
==========================================================  ==========  ==========  ============================

Two streams of one bank (``test=conflict``) skip their reads and rewrite their two buffered rows, so any estimate of a
full buffer from the pipes' side, or any stall for two walkers at one bank, holds almost every pair there. The forced
drain is therefore found exactly, one cycle ahead, in each bank (``forced_q``), and the both-walkers term waits for seven
lost cycles. The chosen rule's review (design review, E1) measured the workload over 22 seeds: 0.8865 to 0.9070, 9
below 0.9. That stands as a limitation of ECO 1.

The first forced-drain logic selected the row compare after the drain decision, which follows the walkers' requests;
on the 850 MHz layout that path to ``forced_q`` was the worst, with 50.6 ps of setup. Forming both outcomes first and
letting the drain select between them gave 79.8 ps (attempts 3 and 4 below).

Layout attempts
---------------

.. code-block:: text

   eco_cones: 1605 endpoints changed, 22 registers added, 2012 cells added, 1083 removed
   [INFO FLW-1066] ECO: 2247 cells added, 1083 removed, 4592 nets to route again.
   [INFO FLW-1051] ECO: 0 slew and load violations, setup short: 0, hold short: 1.
   [INFO RSZ-0032] Inserted 4396 hold buffers.

===========================================  ==================  ==================  ==================
850 MHz layout, flow's extracted figures     edit round setup    after repair round  frozen cells resized
===========================================  ==================  ==================  ==================
1: copied cones, no repair before routing    -523.6 ps           -67.2 ps            (9,401 changed)
2: repair on placement estimates, all cells  +93.2 ps            (not kept)          6,332
3: repair on the new cells only              +51.9 ps            +50.6 ps            0 in the edit round
4: forced drain selected last                +81.8 ps            +79.8 ps            0 in the edit round
5: endpoint search fixed (below)             +114.4 ps           +113.7 ps           0 in the edit round
===========================================  ==================  ==================  ==================

- Attempt 1 copied the patched synthesis' cones unbuffered. Their nets reach all 16 banks, and the slew at the new cells
  reached 1,355.8 ps against 320 ps (2,478 slew and load violations), so the repair round started 523.6 ps short.
- Attempt 2 repaired slew and setup on placement estimates before routing, over the whole block. The estimates resized
  10,127 cells, 4,228 of them down, in logic that extraction had signed off.
- Attempt 3 held every frozen cell with dont_touch during that repair, so only new cells and nets changed.
- Attempt 4 carries the forced-drain change above, and attempt 5 the endpoint search of the next section, which changed
  more endpoints in place and copied fewer cones. The 1 GHz layout took attempt 5's stage: +43.8 ps after the edit round,
  +43.5 ps after the repair round.

Failures on the way
-------------------

.. code-block:: text

   fail registers: 1280 of 14195 registers' next states differ from the synthesised netlist: gen_bank[0].u_bank.access_target_q[0], ...
   fail SS: 91 of 66208 loaded nets have no or partial parasitics (unrouted or open?): _003565_, clknet_0__015660_, ...
   error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

- The equivalence item found 1,280 registers apart from the patched synthesis. Each bank's control clock gate enables
  differently only where ``forced_q`` is set with an empty buffer, a state that random patterns reach about once in 2^18
  draws, so the endpoint search had kept the old gate. Endpoints and taps whose new logic reads a register that the
  layout lacks are now always taken as changed, and a sixth of the patterns each draws its ones at 1/2, 1/4, 3/4, 1/16 and
  15/16. The item then passed (6 of 6).
- The parasitics item found the nets of the 22 new registers without parasitics: the registers had been created with
  unescaped brackets in their names, unlike every other register of the database, so the extracted names did not match.
- The frozen item could not read the release 1.1 database written by the layout tool; it now starts from the DEF.
- The frozen placement item listed the 1,083 cells that the edit removed and one hold buffer that the repair round
  resized and the legalizer moved by 0.108 um. ``make eco1-frozen`` writes them, and the 22 new registers for the clock
  tree item, as the configuration's exceptions, and ``make eco1-checks`` fails when the committed list differs from the
  build's.

Size of the change
------------------

From ``scripts/eco_changes.py`` on the start and final DEF, and the stage's own summary:

==========================================  ==================  ==================
Figure                                      850 MHz             1 GHz
==========================================  ==================  ==================
endpoints changed                           1,605               1,605
cells added by the edit round               2,247               2,655
cells removed (left without a load)         1,083               1,302
registers added                             22                  22
nets routed again, edit round               4,592               5,791
hold buffers, repair round (12 ps margin)   4,396               4,149
cells added, total                          6,643               6,804
cells resized in place, total               2,921               2,702
cells moved                                 1                   0
cells, final                                64,497              66,616
==========================================  ==================  ==================

The hold buffers dominate the change: release 1.1 held FF hold to 5 ps, and 2,319 endpoints of the 850 MHz layout lay
below the ECO's 12 ps. The new registers (16 ``forced_q``, 6 loss-count bits) join the scan chains just ahead of the
nearest scan flop; chains 6 to 9 grew, and the scan shift through all 16 chains passed on both ECO layouts.
