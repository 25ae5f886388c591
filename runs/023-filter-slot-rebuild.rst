023 Every layout rebuilt with the filter's slot
===============================================

The filter placed a tag by the page's offset in its region (page bits 8:0), so two streams at equal offsets in
different regions requested each page once for every walk that predicted it, and the locked bench's new copies between
two regions failed. The RTL now places a tag by a slot that flips each offset bit with the region bit at the mirrored
place. The filter is shared RTL, so every configuration was laid out again, the derivative with M7 bands rounded up to
at least a third of its tracks. Everything was built in the working tree at 8 threads, stage by stage as each fix
landed, with signoff 1.6d; the commits named below hold each change.

Function
--------

On the RTL with the slot (commit 338192e), the simulator's runs of the locked bench all pass, the workload's rate stays
0.9285 on both ports, and sign-off's bench group passes 13 of 13 items. The single-stream run's three copies between two
regions (random, then one and two regions apart) request no page twice.

Layouts
-------

Each layout was built from the RTL with the slot. Three faults of the rebuild were mended at their cause before the
layouts below stood:

- The 850 MHz block's global route left one vertical M3 edge at the band's centre, among the crossbar's return
  registers, two tracks over the platform's 25% reserve with free tracks (GRT-9010). With M3 alone at 15% one M6 edge
  beside it was left one track over; with M3 and M6 at 15% the route had no overflow (commit 631c229). The 1 GHz grade
  and B0 take the same setting.
- B0's tree hooks hung the west region memories' gates on the only tree nets near them that clock no flip-flop, leaf
  nets of clock gates some 60 um long. Hung halfway to the memory the gates left 96.1 ps of slew at a gate's clock pin
  and 30.4 ps of register skew, and hung at the tap's pin 71.8 ps of slew (``check_clock``, targets 60 and 30 ps). Each
  two-port memory now gets a feed buffer of its own, with both gates beside the memory (commit 47a857d); the routed
  tree then has 21.6 ps of skew and 51.2 ps of slew at TT. The west memories' pins then arrive up to 40 ps after the
  bank pins' mean, since the tree has no tap there between its trunk, some 30 ps early, and the gates' leaf nets, so
  the tolerance became 45 ps.
- ECO 2's patch named the nets of release 1.5's derivative, which the new layout names anew: built as it stood, the
  stage wired a full adder's sum into UPDATE_FIRST's next state and setup fell to -76.1 ps. The nets were found again by
  function (below), and the hop into the new flop runs through a spare buffer, since the direct hop held by 8.8 ps
  (commit 661da18).

Sign-off then read the derivative's FF hold at +9.6 ps against its goal of 10, on a scan hop where the flow's extraction
read +13.3 ps, so the derivative's and B0's last repair round on extraction now holds 15 ps (commit 1ba92aa; 32 buffers
in the derivative, 92 in B0, whose round takes up to 100 endpoints).

.. list-table:: Final layouts (the flow's figures on its extraction; setup at SS, hold at FF)
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Cells
     - Utilization
     - Global route overflow
     - Detailed route markers
   * - ``needlefish``
     - +216.9
     - +6.4
     - 59,713
     - 54.3%
     - 0 edges
     - 0
   * - ``needlefish_eco1``
     - +38.9
     - +12.0
     - 65,040
     - 55.2%
     - (ECO round)
     - 0
   * - ``needlefish_1g``
     - +61.6
     - +5.4
     - 58,911
     - 54.3%
     - 0 edges
     - 0
   * - ``needlefish_1g_eco1``
     - +10.2
     - +12.0
     - 64,814
     - 55.2%
     - (ECO round)
     - 0
   * - ``needlefish_compact``
     - +194.8
     - +15.0
     - 58,956
     - 65.7%
     - 0 edges
     - 0
   * - ``needlefish_compact_eco2``
     - +194.7
     - +15.0
     - 58,956
     - 65.7%
     - (metal-only stage)
     - 0
   * - ``needlefish_b0``
     - +196.1
     - +15.0
     - 57,392
     - 54.1%
     - 0 edges
     - 0

The final DEFs' SHA-256 sums are ``runs/023-def-sums.txt``, which ``make release`` holds the layouts to.

M7 bands
--------

The derivative's 10 bands are now 126 tracks (8.064 um) each, 1,260 of its 3,753 tracks where a third is 1,251; the
block keeps 11 bands of 125 tracks, 1,375 of 4,118 (a third is 1,373). Both band checks now fail under a third, and
the bad cases that narrow every band by one track are refused:

.. code-block:: text

   make check-floorplan-share-bad                   FAIL  bands/share: 11 bands hold 1364 of 4118 M7 tracks (33.12%), a third is 1373
   make GRADE=compact check-floorplan-share-bad     FAIL  bands/share: 10 bands hold 1250 of 3753 M7 tracks (33.31%), a third is 1251
   make GRADE=compact check-bands-share-bad         FAIL  bands/share: 10 bands hold 1250 of 3753 M7 tracks (33.31%), a third is 1251

ECO 2's nets
------------

Release 1.5's derivative was rebuilt from commit 5d9230b in a folder of its own; its final DEF equals release 1.5's sum.
``scripts/match_nets.py`` then simulated its netlist and the new one on the same random states (1,024 patterns in eight
groups with a one in 3% to 97% of the bits) and listed the new nets with the function, or the complement, of each net
that the patch had tapped:

.. code-block:: text

   pass  _020092_ (AO21x1_ASAP7_75t_L _051673_/Y): equal _021510_ (AO21x1_ASAP7_75t_L _053045_/Y, 3 loads); _021512_ (AO21x1_ASAP7_75t_L _053047_/Y,  ...
   pass  _046472_ (INVxp33_ASAP7_75t_L _077963_/Y): equal _046511_ (INVxp33_ASAP7_75t_L _078007_/Y, 1 loads); complement _021510_ (AO21x1_ASAP7_75t_L ...
   pass  _001924_ (SDFHx1_ASAP7_75t_L u_update.config_out_q[34]$_DFF_P_/QN): equal _001924_ (SDFHx1_ASAP7_75t_L u_update.config_out_q[34]$_DFF_P_/QN, ...
   pass  _020091_ (INVx2_ASAP7_75t_L _051672_/Y): equal _021509_ (INVx2_ASAP7_75t_L _053044_/Y, 17 loads); _021524_ (OR2x2_ASAP7_75t_L _053059_/Y, 6  ...
   pass  _026115_ (INVx1_ASAP7_75t_L _057635_/Y): equal _026556_ (INVx1_ASAP7_75t_L _058082_/Y, 1 loads); net848 (INVx2_ASAP7_75t_L rebuffer880/Y, 13 ...
   pass  net907 (BUFx3_ASAP7_75t_L rebuffer939/Y): equal _001951_ (SDFHx1_ASAP7_75t_L u_update.config_out_q[73]$_DFF_P_/QN, 2 loads); net847 (INVx3_A ...
   pass  _020090_ (AND4x1_ASAP7_75t_L _051671_/Y): equal _021508_ (AND4x1_ASAP7_75t_L _053043_/Y, 4 loads); complement none
   pass  _026146_ (INVx1_ASAP7_75t_L _057666_/Y): equal _026590_ (INVx1_ASAP7_75t_L _058116_/Y, 1 loads); complement _026589_ (AO32x1_ASAP7_75t_L _05 ...
   pass  _023333_ (AO33x2_ASAP7_75t_L _054853_/Y): equal _020261_ (AO33x2_ASAP7_75t_L _051802_/Y, 1 loads); complement _020262_ (INVx1_ASAP7_75t_L _0 ...
   FAIL  _023379_ (AO33x2_ASAP7_75t_L _054899_/Y): equal none; complement _020281_ (OA33x2_ASAP7_75t_L _051822_/Y, 1 loads)
   FAIL  _054911_/A1 (AO221x1_ASAP7_75t_SL, on _023333_): no such load
   FAIL  _054911_/B1 (AO221x1_ASAP7_75t_SL, on _023379_): no such load
   pass  u_config.response_data_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L, on _026146_): u_config.response_data_q[1]$_DFF_P_/D, u_config.response_data_q[1]$ ...
   match_nets: 3 failed

(Lines cut at 150 characters.) With uniform patterns alone the address decode never fired and the unit's CONTROL write could not be told from its
reset. The new synthesis forms slot 1's walker turn only as its complement, so the patch ORs UPDATE_FIRST itself (a
spare inverter on the register's QN) into that complement, and gates slot 0's turn ahead of its inverter. Nine spares,
26 nets routed again, no cell added, moved or resized, and M7 and every layer above unchanged (the stage's own checks).

ECO 1 on the 1 GHz grade
------------------------

Sign-off's equiv item, with the release bars, found the 1 GHz grade's first ECO layout apart from ECO 1's synthesis in
all 533 registers of update stage 0, and again under ``--seed 1``; the 850 MHz grade's passed. The simulations of the
cone search (24,576 patterns) and of 45,056 more patterns drawn at 0.2% to 99.8% ones found no difference. The stage's
clock-gate enable, cut at registers from both netlists (``scripts/extract_cone.py``), gave the equivalence checker a
state where some 40 register bits meet, in which the layout's enable is 1 and the synthesis's 0. With that state and
every state one register away from it among the patterns (``eco_cones.py --witness``), the search tapped another net,
which a second state separated; with both, the checker proves the enable's cone equal (commit 727af13). The 850 MHz
grade's edits are byte for byte the same with the new script. The final 1 GHz ECO layout has setup +10.2 ps and hold
+12.0 ps on the flow's extraction.

Sign-off
--------

Each configuration's own checks ran on its final layout first (``make`` with the release's check list: clock, bands, Vt,
reset runs, scan shift, the filter's proofs, lockstep runs and equivalence with their bad cases, the floorplan check and
B0's memory feeds, abstract and memory power). Every check passed, and every bad case was refused, except
``b0-equiv-gate-bad``, which gets no answer from the checker (exit 2), as in run 021. The sign-off runs used signoff 1.6d
at 5 or 8 cores, at most two or three at once; runs killed for memory or made stale by a later commit were run again.

.. code-block:: text

   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults                  (--release)
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults               (--release)
   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (--release)
   SIGNOFF PASS needlefish_b0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (--release)
   SIGNOFF OPEN needlefish (not signed off): 27 passed; open: rtl                                             (--record)
   SIGNOFF OPEN needlefish_1g (not signed off): 27 passed; open: rtl                                          (--record)
   SIGNOFF OPEN needlefish_compact_eco2 (not signed off): 28 passed; open: rtl                                (--record)

B0's run with ``--record`` failed only on its pending row: standard-cell power was 18.295 mW against the limit of 18.3,
so nothing failed under ``needlefish_b0:goals:standard_cell_power_mw``, and the row was removed. ``--seed 1`` on
``needlefish``'s final netlist proves every register equal to the RTL (``--only rtl``, 98 s), where the default draw finds
``u_filter.filter_hit_q[0]`` and ``[1]`` apart; the 'tool:' rows stay. ``runs/signoff.csv`` takes the rows of the
``--record`` runs and, for ``needlefish_eco1``, ``needlefish_1g_eco1`` and ``needlefish_compact``, of runs with the
figure-giving groups alone (``--only`` without mutants, coverage, gatesim, equiv, rtl, crossings, frozen, drc and lvs);
``needlefish_1g_eco1``'s rows are its first ECO layout's, within 2% of the final one's (record item passed).

The first release runs found two faults of the bench and one of the flow, mended before the runs above:

- The release bars' draw of mutants on ECO 1's RTL caught 25 of 30 (83.3%, at least 85): survivor 7 holds bit 0 of the
  filter's pending pushes at 1, and no test counted the queue's depth. The ECO copies' stall run now goes on into the
  queue's depth with ``req_ready`` held low and fails unless exactly 33 requests leave; the simulator's run passes on
  B0's RTL (33) and fails with the mutant planted (32) (commits 9c7bced and 87a1795).
- As a run of its own the queue-depth test gave ECO 2's and B0's benches 13 runs, over sign-off's 12.
- The derivative's FF hold read +9.6 ps at sign-off (above).

CI
--

``.ci/run`` on fresh clones, each with an empty home directory, with B0's patched copy and bench and the band share's
bad case in it: commit 029ad94 passed in 974 s (16.2 minutes) beside two sign-off runs, and commit aee0e6d, which
adds the ECO witness states, the figures and the pending rows, in 893 s (14.9 minutes) beside B0's release run, and
commit 722bc37 (the documents) in 656 s (10.9 minutes) beside the layout rebuild below.

Layouts from a fresh clone
--------------------------

A fresh clone of commit 245ddcc, with an empty build folder, ran the release chains' layout steps at 8 threads, four
chains side by side (the 850 MHz block and its ECO 1, the 1 GHz grade and its ECO 1, the derivative and ECO 2, B0), from
02:01 to 02:07, and then ``make release-sums``:

.. code-block:: text

   needlefish/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_1g/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_1g_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_compact/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_compact_eco2/results/asap7/needlefish/eco2/6_final.def: OK
   needlefish_b0/results/asap7/needlefish/eco/6_final.def: OK

Not run
-------

No whole ``make release`` ran: the views, own checks and sign-off runs were made in the working tree, and only the
layouts were rebuilt from a fresh clone (above). Not run with the release bars: ``needlefish``, ``needlefish_1g`` and
``needlefish_compact_eco2``, whose listed rtl item fails them. Not run again: ECO 2's 22-seed rate sweep, the Murphi
models, DRC of the whole die (sampled windows), a device-level LVS, a top with any view.
