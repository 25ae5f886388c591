Releases
========

These are the releases of Needlefish-PFE, newest first, each with its commit, the run that released it and what changed.

Release 1.7
-----------

Release 1.7 is commit aee0e6d, built and signed off by run 023. It mends the filter's placement of its tags, which the
locked bench's copies between two regions found, and so lays out every configuration again; the derivative's M7 bands
now hold at least a third of its tracks.

Changes from 1.6
~~~~~~~~~~~~~~~~

- RTL: the filter places a tag by its page's offset with each bit flipped by the region bit at the mirrored place, so
  that streams at equal offsets in regions whose bits 8:0 differ keep their tags apart (interface, Learning, which gives
  the offsets that two regions share). The bench is the locked one, with its three copies between two regions.
- Layout: all seven layouts rebuilt. The block's global route keeps 15% of M3 and M6 in reserve; the derivative's bands
  are 126 tracks each (1,260 of 3,753), and both band checks fail below a third; the derivative's and B0's last repair
  round holds 15 ps of FF hold; B0 feeds each two-port memory's gates from a feed buffer of its own; ECO 2 is made again
  on the new derivative layout, from nine spares, with its taps found by function (``scripts/match_nets.py``).
- The ECO copies' bench adds ``queue_depth``, which counts the queue's depth with ``req_ready`` held low; it catches the
  release bars' surviving mutant in the filter's room check.
- CI makes B0's patched copy and runs its bench, and the band share's bad case.
- ECO 1's cone search takes witness states from the equivalence checker; the 1 GHz grade's edits take two, without
  which sign-off's equiv item found update stage 0's clock-gate enable apart from the synthesis.
- B0's standard-cell power now meets its limit (18.295 mW against 18.3), and its pending row is gone.
- The interface note says what nine places had left open (latency edge, debug writes, queue depth, candidate buffer,
  reset of the filter, response order, counter window, ECO 2's execution cycle, the sustained workload).

Run 023 signed off ``needlefish_eco1``, ``needlefish_1g_eco1`` and ``needlefish_compact`` with the release bars (SIGNOFF
PASS), and ``needlefish_b0`` too, which meets every limit. ``needlefish``, ``needlefish_1g`` and
``needlefish_compact_eco2`` end SIGNOFF OPEN on the rtl item that ``signoff/pending`` lists as a fault of the command.
The release's own build ran in the working tree; a whole ``make release`` then ran from a fresh clone of commit 315f378,
which adds to the release documents, the interface probe and a comment in the filter's RTL (run 025). It gave the same
final DEFs and figures, the same four passes with the release bars, and the three others' failure on that rtl item. CI
passed on fresh clones of commits 029ad94, aee0e6d, 722bc37 and 7810212.

Release 1.6
-----------

Release 1.6 is commit 9c81990, released by run 022. It adds the B0 revision, ``needlefish_b0``: both functional ECOs'
function rebuilt in full in the 850 MHz block's frozen outline, with the same pins, M7 bands, grid and bump feed
points as ``needlefish_eco1``, to recover the area and power that the ECO history cost (runs 020 and 021, and the
specification's section on the B0 revision). The six released configurations keep their RTL, scripts, settings and
final DEFs.

Changes from 1.5
~~~~~~~~~~~~~~~~

- B0's RTL patch gates each port clock of the six two-port memories through ``clock_gate``, with the test enable on
  ``scan_en``. The tree hooks feed those gates early, off the register tree, behind a setting that only B0 sets, and
  fail unless all 28 memory clock pins are fed as planned.
- B0 takes the derivative's scan order, hold repair and spare islands on the block's floorplan, and aims its clock tree
  at a 33 ps slew (the tree builder's load ratio became a setting, 0.45 as before for the other configurations).
- B0's own checks: the memory clock feeds on the final layout, the memories' power against their estimates, the
  abstract against ``needlefish_eco1``'s, and the lockstep runs and equivalence against B0's own patched RTL, each with
  a bad case (a filter memory's gate on the other memory's enable for the last two).
- ``make release`` runs four chains side by side at 8 threads and holds the six released final DEFs to release 1.5's
  sums. The README is short again, and the release history moved here.

Run 022 rebuilt all seven layouts from a fresh clone: the six released final DEFs equal release 1.5's and B0's equals
run 021's. ``needlefish_eco1`` and ``needlefish_compact`` passed and ``needlefish_1g`` failed only the rtl item, as in
release 1.5. Four sign-off runs side by side ran the machine out of memory, so the other four configurations got no
verdict in the chains; their layouts are those that runs 019 and 021 judged. A lone sign-off run on the same build gave
B0 SIGNOFF FAIL with the release bars on its one listed miss, standard-cell power (18.502 mW against 18.3), with every
other item passing, its record item included. Commit
4ce1d18 lets at most two sign-off runs go at once, which no full release run has used yet.

Release 1.5
-----------

Release 1.5 is commit 1813edd, released by run 019. It changes no RTL, flow, constraint or configuration, so its six
layouts and views are release 1.4's rebuilt. It answers why the sign-off command's register-by-register item (``rtl``)
finds the filter's two hit flags, ``u_filter.filter_hit_q[0]`` and ``[1]``, apart from the RTL in three configurations,
and it makes the checks that stand in for that item compare with the RTL itself.

The rtl item
~~~~~~~~~~~~

Run 018 found, and run 019 repeated on this release's layouts, that the item's verdict on the two flags follows its own
random draw, not the design. On one final netlist and its RTL, some ``--seed`` values prove every register equal and
others find both flags apart. This holds in all six configurations, the three that the command passes included (they
fail under seeds 7 and 8). The item records no state or input for the two registers (its points file says only
"differs"), and ECO 2's synthesized netlist gives the same verdict before layout as after. A next state that is
compared from matching start states cannot be both proved equal and found apart, so on each netlist one verdict is
wrong. The project's checks against the RTL decide for "equal".

The three rtl rows in ``signoff/pending`` therefore stay as faults of the command (``tool:``), each with the draws and
verdicts. No configuration passes a draw of its own choosing, and every run uses the command's default. So
``needlefish``, ``needlefish_1g`` and ``needlefish_compact_eco2`` end SIGNOFF FAIL with the release bars, on that item
alone, and are not signed off by the command.

The checks that stand in are run by ``make release`` on those three final netlists, and each was seen to fail on a bad
case:

- ``make filter-hit-rtl-proof`` proves the D cones of both flags and the enable of their clock gate equal to the RTL's
  own cones in every state (bad case: a read half inverted).
- ``make cosim`` runs the bench with the RTL and the routed netlist in lockstep and compares both flags and every output
  at every edge after reset (bad case: flag 0 on flag 1's D net, caught at cycle 420 in run 018).
- ``make equiv-final`` proves the routed netlists of release 1.1, both grades, equivalent to the RTL from any power-up
  (bad case: the ``req_valid`` buffer inverted). The checker left ECO 2's routed netlist undecided. For ECO 2,
  ``make eco2-equiv-synth`` proves its synthesis equal to its RTL (the same checker job as ``equiv-final-bad``'s), and
  sign-off's equiv item proves the layout equal to that synthesis.

Release run
~~~~~~~~~~~

Run 019 rebuilt all six layouts from a fresh clone with an empty build folder and an empty home by ``make release`` at
8 threads, with the release bars:

.. code-block:: text

   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.5, like release 1.4, gives SIGNOFF PASS on three of its six configurations. The other three fail only the rtl
item that ``signoff/pending`` lists with a ``tool:`` reason, and rest on the checks above, which passed on all three in
the same run. No RTL, flow script, constraint or configuration changed since release 1.4, every figure of
``runs/signoff.csv`` came out equal, and the record item passed everywhere, so the figures in the tables of the earlier
releases below (runs 013 to 017) hold. Run 019 gives the final DEFs' SHA-256 sums.

The run took 248.6 minutes on 8 threads (release 1.4: 171.0), with the new checks and, beside it, the rtl item under
other draws on the release's layouts. As in run 018, ``needlefish`` and ``needlefish_1g`` pass it under seed 1 and
``needlefish_compact_eco2`` under seed 3, while ``needlefish_eco1``, ``needlefish_1g_eco1`` and ``needlefish_compact``
fail it under seed 7 or 8.

ECO 2's loose ends were closed on the final bench patch in run 018. With the bit set, the workload's rate is 0.9180
(seed 14) to 0.9298 (seed 9) over seeds 1 to 22, none under 0.9, as in release 1.4. A copy whose bit clears one cycle
late (``make GRADE=compact eco2-late-clear``) fails the final ``test=update_first`` on TB-10 and TB-11, so no case was
added.

CI (``.ci/run`` on a fresh clone of 1813edd, empty home, alone on the 15 cores) passed in 18.6 minutes as three streams
side by side (run 019). ECO 2's bench stays in it. Later commits change only the README and the run records.

Changes from 1.4
~~~~~~~~~~~~~~~~

- Checks against the RTL, in ``tools/`` and ``tests/``: ``filter-hit-rtl-proof``, ``cosim`` and ``equiv-final``, each
  with a bad case, and ``eco2-equiv-synth``. They join the final checks of release 1.1 (both grades) and ECO 2 in
  ``make signoff`` and ``make release``, beside ``filter-hit-proof``, which compares with a reference written for it and
  runs on all six.
- ``signoff/pending``: the three rtl rows give the draws and verdicts of run 018 in place of the old argument.
- The specification (Sign-off against the RTL) and the integration notes (Sign-off) describe the item's
  draw-dependence and the checks that stand in. The claim that the ECO configurations' pass shows the cones right is
  withdrawn.
- ECO 2: a make target applies the late-clear mutant (``tests/cases/eco2_late_clear.patch``) to a copy and runs the final
  bench on it. The rate sweep uses a quicker simulator build.
- CI runs as three streams side by side (18.6 minutes alone, where one sequence took 25.7, run 019).
- Known limitations: the two simulators' different workload rates on the ECO copies, and their cause in the frozen bench.

Release 1.4
-----------

Release 1.4 is commit 17460f3, released by run 017. It adds functional ECO 2 to the compact derivative,
``needlefish_compact_eco2``. CONTROL bit 1, ``UPDATE_FIRST``, turns functional ECO 1's walker stalls off, so that a top
can trade the 8-cycle bound on a walker's wait for the event rate. With the bit set the sustained workload runs at 0.9263
events a cycle a port instead of 0.9032. The bit resets to 0.

The change is metal-only, made on the derivative's signed-off layout from seven of its spare cells. No cell is added,
removed, moved or resized, and only M1 to M6 and V1 to V5 are drawn again (the specification, Functional ECO 2). The
RTL and bench changes are the patches ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch``, applied after ECO 1's to a
copy, and the Murphi model of the update pipeline checks the bit changing in any cycle. Releases 1.1 to 1.3 build
unchanged, and ``make signoff`` and ``make release`` build and judge all six configurations.

Release run
~~~~~~~~~~~

Run 017 rebuilt all six layouts from a fresh clone with an empty build folder and an empty home by ``make release``.
For each grade it runs release 1.1's flow, views, own checks and sign-off, then functional ECO 1's, then the compact
derivative's, and last ECO 2's stage on the derivative's new layout, each with the release bars:

.. code-block:: text

   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 2 passes every check but one, its frozen, equivalence and record items included. That one is the rtl item, which
finds the filter's two ``filter_hit_q`` registers apart from the RTL on ECO 2's netlist, as on release 1.1's, though the
ECO touches no filter net and the derivative's identical filter passes it. ``signoff/pending`` lists it with a ``tool:``
reason and ``make filter-hit-proof`` stands in. With the release bars an open item fails, so ECO 2 is not signed off by
the command. The release 1.1 configurations stay as in release 1.3.

The project's own checks passed on all six layouts in the same run, which took 171.0 minutes on 8 cores. All six final
layouts are byte for byte those of the development runs. CI (``make ci`` on another fresh clone, empty home) passed in
24 minutes at 6 threads beside the release run.

.. figure:: ../runs/016-eco2-layout.png
   :alt: ECO 2 on the compact derivative

   The compact derivative with ECO 2 in run 016: the 22 nets that the ECO routed in yellow and its seven spares in pink,
   in island 22 beside the configuration registers (the register, its next state and read-back) and island 20 beside
   the update pipes' stall logic (the two walker-turn gates). ``make GRADE=compact eco2-picture`` draws it. Run 016 has
   the window around the change as well.

Functional ECO 2 (``needlefish_compact_eco2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - Target
     - Limit
     - Figure (runs 016 and 017)
     - Source
   * - Cells added, removed, moved, resized
     - 0, metal only
     - 0, 0, 0, 0
     - sign-off ``frozen`` (base layers, pins, pin order, outline)
   * - Spares used
     - from the islands nearest the change
     - 7 of 648: SDFHx1, AOI22x1, NOR2x1 and two AO22x1 in island 22; two AO22x1 in island 20
     - stage report ``spares_used.txt``
   * - Nets rerouted
     - only nets whose pins changed
     - 22 with changed pins, routed alone; 28 by sign-off, since the router moved 6 held nets a little
     - stage, sign-off
   * - Changed layers
     - metal and vias; nothing in the M7 bands
     - M1 to M6 and V1 to V5; V6, M7 and every layer above unchanged
     - sign-off ``frozen`` (``layers``)
   * - Global route, detailed route
     - no overflow, no marker
     - 0 overflow, 0 markers (9 in the first iteration)
     - ECO stage
   * - Setup, functional, SS with OCV
     - 1,176 ps, single-cycle new paths
     - +213.4 ps; the update pipes' enable class +210.8 to +192.6 ps by the flow
     - sign-off, ``analysis-setup``
   * - Setup, scan shift, SS
     - 10 ns
     - +4.51 ns
     - sign-off
   * - Hold, both modes, FF
     - at least +10 ps
     - +12.4 ps
     - sign-off goal
   * - Event rate, bit clear
     - at least 0.9 events a cycle a port
     - 0.9032 and 0.9032 (seed 1)
     - bench ``test=workload`` (goal)
   * - Event rate, bit set
     - at least 0.9 at seeds 1 to 22
     - 0.9263 at seed 1; 0.9180 to 0.9298 over seeds 1 to 22 (release 1.1: 0.9200 to 0.9324)
     - bench ``test=update_first``, ``make eco2-rate-seeds``
   * - Walker wait, bit clear
     - at most 8 cycles
     - 8
     - bench ``test=walker_wait`` (goal)
   * - Walker wait after a clear
     - at most 8 cycles from max(n, t_e + 1)
     - 8
     - bench ``test=update_first``
   * - Walker wait, bit set
     - no bound
     - 41 seen
     - bench ``test=update_first``
   * - Static IR drop
     - 3% a rail
     - 1.72% worst rail (estimate)
     - sign-off ``ir``
   * - Power in the workload
     - (none)
     - 112.2 mW (estimate)
     - sign-off
   * - Equivalence
     - layout equal to the patched synthesis
     - passes
     - sign-off ``equiv``
   * - Layout against the RTL
     - register by register
     - open: ``u_filter.filter_hit_q``, listed as a fault of the command; ``make filter-hit-proof`` passes
     - sign-off ``rtl``, ``signoff/pending``

Changes from 1.3
~~~~~~~~~~~~~~~~

- Functional ECO 2, with its configuration (``signoff/needlefish_compact_eco2.toml`` with its locked limits, the hold
  goal and a ``[frozen]`` table against the derivative's final layout), its patches, model runs, specification section,
  interface row, plan review rows U1 to U4, stage (``flow/eco2.tcl``, ``eco/eco2_patch.tcl``), views and run record 016.
- The clock and floorplan checks take the used spares as logic (``SPARE_USED``) and the rest as spares.
- CI also runs ECO 2's lock, design and bench on its patched copy.
- Review of release 1.3: the README's figures for the derivative's route and utilization are corrected, the
  derivative's unused ``REGION_CHANNEL_WIDTH`` is removed (its final DEF is unchanged), and the specification gives the
  hold buffers of its final layout by class.

Release 1.3
-----------

Release 1.3 is commit 7ea3edf, released by run 015. It adds the compact derivative, ``needlefish_compact``: release
1.2's function, functional ECO 1 included, taken through a full build of its own at 850 MHz on a die of 240.192 x
151.74 um, 16.8% smaller than the block's. Its floorplan is planned again for the smaller outline (the specification,
Compact derivative). The band between the bank rows is too low for stacked memories, so the region and filter memories
stand in one row across its middle, each facing its lane's logic. Its scan chains visit their flops one clock leaf at a
time, so that FF hold is met with margin by the flow itself, and it carries 648 spare cells for metal-only ECOs. The RTL
and bench are release 1.2's, and release 1.1 and release 1.2 build unchanged. ``make signoff`` and ``make release``
build and judge all five configurations.

Release run
~~~~~~~~~~~

Run 015 rebuilt all five layouts from a fresh clone with an empty build folder and an empty home by ``make release``.
For each grade it runs release 1.1's flow, views, own checks and sign-off, then functional ECO 1's, and last the compact
derivative's, each with the release bars:

.. code-block:: text

   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative and both ECO layouts are signed off. As in release 1.2, the release 1.1 configurations fail only the rtl
item that ``signoff/pending`` lists with a ``tool:`` reason (tried again with the command's version 1.6d, with the same
result). On the derivative's netlist the same item passes. The project's own checks passed on all five layouts in the
same run, which took 123 minutes on 8 cores. Run 014 records the derivative's floorplans. All five final layouts are
byte for byte those of the development runs. CI (``make ci`` on a fresh clone, empty home) passed in 16 minutes at 6
threads beside the release run.

.. figure:: ../runs/014-layout-final.png
   :alt: Compact derivative, routed

   The derivative's routed layout in run 014: the bank rows north and south in facing pairs, the memory row across the
   middle of the band (region memories at the west, filter memories at the east), the event ports' registers in the
   west strip above and below it, and the reserved M7 bands in red. ``make GRADE=compact routed-picture`` draws it.

Compact derivative (``needlefish_compact``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 24 34 20

   * - Target
     - Limit
     - Figure (runs 014 and 015)
     - Source
   * - Die area
     - at most 36,500 um2, 1.6 to 1
     - 36,446.7 um2: die 240.192 x 151.74 um, core 235.872 x 147.42 um
     - sign-off goal, floorplan check
   * - Utilization
     - start at most 63%
     - 61.5% at the floorplan, 65.1% final (65.6% by sign-off, taps included)
     - floorplan, ``flow-utilization``
   * - Setup, functional, SS with OCV
     - 1,176 ps, no violation
     - +211.0 ps
     - sign-off
   * - Setup, scan shift, SS
     - 10 ns, no violation
     - +4.50 ns
     - sign-off
   * - Hold, both modes, FF
     - at least +10 ps
     - +12.4 ps
     - sign-off goal
   * - Static IR drop
     - 3% a rail
     - VSS 1.72%, VDD 0.72% (estimate)
     - sign-off ``ir`` with ``macro_mw``
   * - Cells
     - (about 50,000 planned after scan)
     - 45,940 synthesized, 58,810 placed
     - sign-off
   * - Spare cells
     - about 1% of the cells, in islands
     - 648 and 24 tie cells (1.1%) in 24 islands
     - floorplan check
   * - Hold buffers
     - margin from the flow; ECO 1's round added 4,396
     - 4,838 in the flow, none after routing
     - flow logs
   * - Scan chains
     - 16, within one flop of each other
     - 887 to 888 flops, every chain shifts
     - own checks
   * - Event rate, port 0 and port 1
     - at least 0.9 events a cycle
     - 0.9032 and 0.9032
     - bench ``test=workload``, sign-off bench and gatesim
   * - Lookup latency
     - at most 6 cycles
     - 5 at every bank
     - bench ``test=latency``
   * - Walker wait at a bank
     - at most 8 cycles
     - 8
     - bench ``test=walker_wait`` (goal)
   * - Global route, DRC, LVS, router
     - no overflow, nothing beyond stock blocks
     - 0 edges (M6 at a 15% reserve), 0, pass, 0 markers
     - flow gate, sign-off
   * - Power in the workload
     - (none)
     - 112.2 mW (estimate)
     - sign-off

Changes from 1.2
~~~~~~~~~~~~~~~~

- The compact derivative, with its own configuration (``signoff/needlefish_compact.toml`` with its locked limits and a
  generated file of bump feed points), settings (``flow/compact.mk``) and build folder (``make GRADE=compact ...``). Its
  outline rule replaces the requirements' for this configuration (the specification, Compact derivative).
- Flow, shared by all configurations but leaving the earlier layouts unchanged (the 850 MHz part rebuilt to global route
  byte for byte): a memory row as a second macro style, spare islands, the scan order by clock leaf after the tree, a
  last round on extraction that can mend single hold endpoints, and a memory clock feed that leaves unclocked registers
  out.
- Checks: the floorplan check takes a configuration's own outline, macro row, port regions, spares, chain balance and
  scan port buffers, and runs on the derivative's final layout too. A utilization script was added, and the clock check
  leaves the spare flops out. The five check scripts read the flow settings through one reader that follows included
  files.
- Sign-off configurations: the sections that all share (memory models, the extra bench, the scan ports) stand in a file
  of their own. The rtl item's two ``tool:`` rows were tried again with the command's version 1.6d and stay open.
- The derivative's plan review added rows D1 to D5 to the design review.

Release 1.2
-----------

Release 1.2 is commit 2ae2a07, released by run 013. It adds functional ECO 1 to both grades: a walker lookup that waits
at a pattern bank now wins it within 8 cycles, under any update traffic, where in release 1.1 it could wait without
bound. The ECO is a scripted change of each grade's signed-off release 1.1 layout. The frozen RTL and scripts still
rebuild release 1.1, the RTL and bench changes are the patches in ``eco/``, and the ECO layouts have their own sign-off
configurations, ``needlefish_eco1`` and ``needlefish_1g_eco1``. ``make signoff`` and ``make release`` build and sign off
all four.

Release run
~~~~~~~~~~~

Run 013 rebuilt all four layouts from a fresh clone with an empty build folder by ``make release``. For each grade it
runs release 1.1's flow, views, own checks and sign-off, then the ECO's copy, synthesis, layout stage, views, own checks
and sign-off, each with the release bars:

.. code-block:: text

   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Both ECO layouts are signed off. The release 1.1 configurations fail one item alone, the register-by-register check of
``u_filter.filter_hit_q``, which ``signoff/pending`` lists as a fault of the sign-off command (see the changes from 1.1
below), and with the release bars an open item fails. So release 1.2 does not give SIGNOFF PASS on all four
configurations, and the release 1.1 layouts rest on the sign-off of run 011. The project's own checks passed on all four
layouts in the same run. The run took 95 minutes on 8 cores. CI (``.ci/run`` on a fresh clone, empty home) passed on
the release commit in 14 minutes.

The ECO layout of the 850 MHz part looks like its release 1.1 layout (see Release 1.1), with about 2,200 logic cells and
4,400 hold buffers more among 64,497. Run 012 has its picture.

Functional ECO 1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 22 20

   * - Target
     - Limit
     - 850 MHz ECO (``needlefish_eco1``)
     - 1 GHz ECO (``needlefish_1g_eco1``)
     - Source
   * - Walker wait at a bank
     - at most 8 cycles, any traffic
     - 8
     - 8
     - bench ``test=walker_wait`` (goal), sign-off bench and gatesim
   * - Event rate, port 0 and port 1
     - at least 0.9 events a cycle
     - 0.9032 and 0.9032
     - 0.9032 and 0.9032
     - bench ``test=workload``
   * - Lookup latency, no contention
     - at most 6 cycles
     - 5 at every bank
     - 5 at every bank
     - bench ``test=latency``
   * - Setup, functional, SS
     - 1,176 ps / 1,000 ps
     - +140.7 ps
     - +62.1 ps
     - sign-off
   * - Setup, scan shift, SS
     - 10 ns
     - +4.57 ns
     - +4.57 ns
     - sign-off
   * - Hold, both modes, FF
     - at least +10 ps (this ECO)
     - +10.6 ps
     - +11.3 ps
     - sign-off
   * - Frozen: pins, pin order, outline, placement, clock tree
     - unchanged but for listed exceptions
     - passed, 1,084 and 22 exceptions
     - passed, 1,302 and 22 exceptions
     - sign-off ``frozen``
   * - Equivalence with the patched synthesis
     - register by register
     - passed
     - passed
     - sign-off ``equiv``
   * - Cells added, removed, resized, moved
     - keep the change small
     - 6,643, 1,083, 2,921, 1
     - 6,804, 1,302, 2,702, 0
     - sign-off ``frozen`` figures
   * - Of the added, hold buffers
     - (none)
     - 4,396
     - 4,149
     - ECO repair round
   * - Nets routed again
     - only touched nets
     - 4,592 (edit), 13,994 (repair)
     - 5,791 (edit), 13,127 (repair)
     - ECO stage
   * - New registers in the scan chains
     - every chain shifts
     - 22; all 16 chains pass
     - 22; all 16 chains pass
     - own check
   * - Static IR drop
     - 3% a rail
     - 1.64% (estimate)
     - 1.93% (estimate)
     - sign-off ``ir``
   * - Power in the workload
     - (none)
     - 111.6 mW (estimate)
     - 131.4 mW (estimate)
     - sign-off

The figures are those of run 013, which equal run 012's (the layouts are byte for byte the same). The hold target is
the ECO's own. A flat top reads a block's hold 4 to 6 ps worse than the block alone, so the repair round held it to 12
ps on extraction.

Changes from 1.1
~~~~~~~~~~~~~~~~

- Function, as ECO 1 on both grades: a bank lets walker reads go ahead of every drain of its write buffer that no
  write-back forces, and finds forced drains one cycle ahead. The update pipes stall a pair whose slot would touch a bank
  where a walker loses a cycle to an update, and, after seven such cycles, where both walkers wait. Their buffer
  estimate no longer counts on a full buffer draining while a walker asks. The specification derives the bound. The
  workload's rate falls from 0.9285 to 0.9032 (see the README, Known limitations).
- Verification: the Murphi pipeline model takes the ECO's rule under a constant and checks the bound in its stage
  names. A new bench run in the ECO's copy hammers one bank and measures every probe lookup's wait (8 on the ECO, 158 on
  release 1.1's RTL, which fails it). The rule's plan review added rows E1 and E2 to the design review.
- Sign-off: the ``[[retimed]]`` entry for ``u_filter.filter_hit_q`` is gone. The two registers were never moved, and
  their cones prove equal to the RTL's equations in every netlist (``make filter-hit-proof``, on every final netlist of
  ``make signoff``). The register-by-register item still reports them apart in the release 1.1 configurations, so it
  stands in ``signoff/pending`` as a fault of the command there. The ECO configurations pass it.
- Interface: port 1's event in a configuration packet's own pair is taken with the registers' old values (the notes had
  said otherwise, and the RTL of both releases behaves so).

Release 1.1
-----------

Release 1.1 is commit 48769ee, released by run 011. It adds the 1 GHz grade beside the 850 MHz part. Run 011 gave
SIGNOFF PASS with the release bars on ``needlefish`` and ``needlefish_1g`` (29 passed each), with the ``[[retimed]]``
entry described under Changes from 1.0 in place. Release 1.2 rebuilds both layouts unchanged. The tables give the
figures of run 010, which run 011 reproduced.

.. figure:: layout.png
   :alt: Final routed layout

   The 850 MHz part's release 1.1 layout in run 010: the bank rows north and south in facing pairs, the region memories
   at the west end of the central band with the event ports' registers beside them, the filter memories at the east
   end, and the reserved M7 bands in red. Wires and supply straps are left out so that the cells show.
   ``make routed-picture-to-doc`` draws it.

850 MHz part (``needlefish``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 26 30 20

   * - Target
     - Limit
     - Release run
     - Source
   * - Setup, functional, SS with OCV
     - 1,176 ps, no violation
     - +222.9 ps
     - sign-off
   * - Setup, scan shift, SS
     - 10 ns, no violation
     - +4.57 ns
     - sign-off
   * - Hold, both modes, FF
     - no violation
     - +5.5 ps
     - sign-off
   * - Event rate, port 0 and port 1
     - at least 0.9 events a cycle
     - 0.9285 and 0.9285, on the RTL and on the final netlist
     - bench ``test=workload``, sign-off bench and gatesim
   * - Lookup latency
     - at most 6 cycles at every bank
     - 5 at every bank, on the RTL and on the final netlist
     - bench ``test=latency``, sign-off bench and gatesim
   * - Size
     - about 50,000 cells after scan (estimate)
     - 45,044 synthesized, 58,937 placed with buffers
     - sign-off
   * - Outline
     - 1.6:1 at 50% starting utilization, frozen
     - die 263.52 x 166.32 um (43,829 um2), 54.3% routed
     - sign-off goals, floorplan check
   * - Reserved M7 tracks
     - a third, nothing drawn in them
     - 11 bands, 33.4% of the tracks, empty
     - own check
   * - Signal layers
     - M1 to M7
     - M1 to M7
     - sign-off
   * - SLVT share
     - at most 35% of cells
     - 1.4%
     - own check
   * - Clock skew and slew at TT
     - 30 ps and 60 ps (plan)
     - 19.9 ps and 45.5 ps
     - own check
   * - Static IR drop
     - 3% a rail
     - VSS 1.64%, VDD 0.76% (estimate)
     - sign-off ``ir`` with ``macro_mw``
   * - Global route, DRC, LVS, router
     - no overflow, nothing beyond stock blocks
     - 0 edges, 0, pass, 0 markers
     - flow gate, sign-off
   * - Scan shift, every chain
     - each of 16 chains returns its pattern
     - passed
     - own check
   * - Power in the workload
     - (none)
     - 111.2 mW (estimate)
     - sign-off

1 GHz grade (``needlefish_1g``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 26 30 20

   * - Target
     - Limit
     - Release run
     - Source
   * - Setup, functional, SS with OCV
     - 1,000 ps, no violation
     - +77.8 ps
     - sign-off
   * - Setup, scan shift, SS
     - 10 ns, no violation
     - +4.57 ns
     - sign-off
   * - Hold, both modes, FF
     - no violation
     - +5.9 ps
     - sign-off
   * - Port budgets
     - 590 ps west, 470 ps ``req_*``, as at 850 MHz
     - met; worst input ``ev0_data[44]`` at +77.8 ps
     - sign-off
   * - Event rate, port 0 and port 1
     - at least 0.9 events a cycle
     - 0.9285 and 0.9285, on the RTL and on the final netlist
     - bench, sign-off bench and gatesim
   * - Lookup latency
     - at most 6 cycles at every bank
     - 5 at every bank
     - bench, sign-off bench and gatesim
   * - Size
     - (the 850 MHz part's)
     - 45,041 synthesized, 61,114 placed with buffers
     - sign-off
   * - Outline, pins, bands, grid
     - the 850 MHz part's
     - the same die; abstract equal to the 850 MHz part's in size, pins and obstructions
     - sign-off goals, abstract check
   * - Reserved M7 tracks
     - a third, nothing drawn in them
     - 11 bands, 33.4% of the tracks, empty
     - own check
   * - SLVT share
     - at most 35% of cells
     - 0.8%
     - own check
   * - Clock skew and slew at TT
     - 30 ps and 60 ps (plan)
     - 22.0 ps and 46.3 ps
     - own check
   * - Static IR drop
     - 3% a rail, memories scaled to 1 GHz
     - VSS 1.94%, VDD 0.98% (estimate)
     - sign-off ``ir`` with ``macro_mw``
   * - Global route, DRC, LVS, router
     - no overflow, nothing beyond stock blocks
     - 0 edges, 0, pass, 0 markers
     - flow gate, sign-off
   * - Scan shift, every chain
     - each of 16 chains returns its pattern
     - passed
     - own check
   * - Power in the workload
     - (none)
     - 130.9 mW (estimate)
     - sign-off

Figures that involve the SRAM macros rest on their abstract and typical-only models, so they are estimates. The runs
table lists every run, each run has its own record, and the hand-off to chip integration is described in the
integration notes.

Changes from 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~

- The 1 GHz grade. Its sign-off configuration ``needlefish_1g`` holds the grade's locked limits (1,000 ps, the same port
  budgets in absolute time, a 3% drop limit with the memory estimates scaled to 1 GHz). ``make GRADE=1g ...`` builds it
  in a folder of its own, and ``make signoff`` and ``make release`` run both grades. The release 1.0 layout timed at
  1,000 ps missed by 46.3 ps on 101 endpoints. The specification's 1 GHz section classifies them and gives the fix of
  each class.
- RTL, with the function and the bench unchanged: the statistics counters keep the successor of their upper half in a
  register, so no 32-bit carry ripples. The request queue's free count lets ``req_ready`` pick between prepared values.
  The event ports' clock gates no longer wait for the push, which came from the input pins.
- Floorplan, same outline, pins, bands and grid: the east region memories are mirrored like the west ones, so that each
  faces its own logic, and the event ports' registers are held in the west strip beside the middle of the edge. Both
  grades' global routes had overflowed over the region memories (run 009), and both now route without overflow.
- Flow: the flow mode times ``scan_en`` from the clock edge with a fanout limit for its tree, since sign-off holds it in
  ``func`` and gives it 5 ns in ``shift``. The global-route gate reads the markers of the last route itself, after a
  route that stored none had repeated an earlier route's overflow into its report.
- The 850 MHz part, built and signed off again on all of these changes, has 222.9 ps of setup at SS where release 1.0
  had 138.3 ps, and 5.5 ps of hold at FF where it had 8.7 ps.
- Sign-off configuration: both grades share one file for the outline goals, macros, scan and power sources. Two
  registers of the filter are listed under ``[[retimed]]``, because the register-by-register check no longer matched
  their next state after the resynthesis, while the equivalence check proves the netlist equal to the RTL (run 010).

Release 1.0
-----------

Release 1.0 is commit 2813ccf, released by run 007. It is the 850 MHz part alone, which run 007 signed off with the
release bars (SIGNOFF PASS, 29 passed) at 138.3 ps of setup at SS and 8.7 ps of hold at FF. Timed at 1,000 ps, its
layout missed by 46.3 ps on 101 endpoints (see Changes from 1.0, and why). The design's bench is kept as it stood at
release 1.0.
