017 Release 1.4
===============

A fresh clone of commit 17460f3, with an empty build folder and an empty home directory, was rebuilt with
``make release`` at 8 threads. For each grade in turn, 850 MHz first, it ran release 1.1's flow to GDS with its ECO
round, views, own checks and ``signoff run ... --release``, then functional ECO 1 on that layout; then the compact
derivative's flow, views, own checks and sign-off, and last functional ECO 2's copy, synthesis, metal-only stage on the
derivative's new layout, views, own checks and ``signoff run signoff/needlefish_compact_eco2.toml --release``. The
whole run took 171.0 minutes. CI (``make ci`` on another fresh clone of the same commit, empty home, 6 threads beside
the release run) passed in 24.2 minutes.

.. code-block:: text

   check_abstract, check_clock, check_bands, check_vt: 0 failed                  (all six layouts)
   xcheck, scan shift, filter-hit-proof: PASS                                      (all six)
   check_floorplan: 0 failed                                                       (compact and ECO 2, final layouts)
   check_floorplan: 1 failed                                                       (compact, bad case, refused)
   ECO 2: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, spares_used 7, nets_rerouted 22, route_markers 0
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

The compact derivative and both functional ECO 1 configurations passed every check with the release bars. Functional
ECO 2 passed every check but rtl, its record item included (22 of 22 figures within 2% of run 016's), and both release
1.1 configurations failed only rtl. In each of the three the rtl item finds ``u_filter.filter_hit_q[0]`` and ``[1]``
apart from the RTL, which ``signoff/pending`` lists with a 'tool:' reason, and with the release bars an open item fails.
So the release gives SIGNOFF PASS on three of the six configurations. The rtl rows of release 1.1 were tried again here
with the command's version 1.6d, with the same two registers found apart. ``make filter-hit-proof`` passed on all six
final netlists.

The final DEFs of all six layouts are byte for byte those of the development builds that runs 013, 014 and 016 judged,
so those runs' figures hold for the release:

=================================  ============  ============  ============  ============  ============  ============
Figure                             850 1.1       850 ECO 1     1 GHz 1.1     1 GHz ECO 1   compact       compact ECO 2
=================================  ============  ============  ============  ============  ============  ============
setup slack, func SS               +222.9 ps     +140.7 ps     +77.8 ps      +62.1 ps      +211.0 ps     +213.4 ps
hold slack, FF (both modes)        +5.5 ps       +10.6 ps      +5.9 ps       +11.3 ps      +12.4 ps      +12.4 ps
placed cells                       58,937        64,497        61,114        66,616        58,810        58,810
IR drop, worst rail (estimate)     1.64%         1.64%         1.94%         1.93%         1.72%         1.72%
power in the workload (estimate)   111.2 mW      111.6 mW      130.9 mW      131.4 mW      112.2 mW      112.2 mW
=================================  ============  ============  ============  ============  ============  ============

Beside the release run, and to have ECO 2's verdict before the release run reached it, a second fresh clone of the same
commit ran the compact derivative's and ECO 2's release targets alone at 6 threads (``make GRADE=compact release-grade``
and ``eco2-release-grade``). It gave the same two verdicts, and its derivative and ECO 2 DEFs are the same bytes.

Not run in this release: the 22-seed rate sweep (``make eco2-rate-seeds``, outside CI, run in run 016's work), the
Murphi models (``make model``, outside CI), DRC of the whole die (the deck ran on sampled windows), a device-level LVS,
and a top with any configuration's views.
