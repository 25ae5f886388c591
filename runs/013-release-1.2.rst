013 Release 1.2
===============

A fresh clone of commit 2ae2a07, with an empty build folder, was rebuilt with ``make release`` at 8
threads. For each grade in turn, 850 MHz first, it ran release 1.1's flow to GDS with its ECO round, views and own checks
and ``signoff run ... --release``, then functional ECO 1: the patched copy, the patched RTL's synthesis, the ECO stage on
the release 1.1 database, its views with the abstract check against release 1.1's, its own checks (with the frozen
exceptions held to the build's), and ``signoff run ... --release`` on the ECO configuration. The whole run took
95.4 minutes.

.. code-block:: text

   eco_cones: 1605 endpoints changed, 22 registers added, 2012 cells added, 1083 removed             (850 MHz)
   eco_changes: 6643 cells added, 1083 removed, 2921 resized, 1 moved                                (850 MHz)
   eco_cones: 1605 endpoints changed, 22 registers added, 2348 cells added, 1302 removed             (1 GHz)
   eco_changes: 6804 cells added, 1302 removed, 2702 resized, 0 moved                                (1 GHz)
   check_abstract: 0 failed                                 (all four layouts)
   check_clock, check_bands, check_vt: 0 failed; xcheck, scan shift, filter-hit-proof: PASS   (all four)
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both ECO configurations passed every check with the release bars: nothing was left out and nothing is open. With the
release bars only the design's own bench counts for mutants, 26 of 30 over all modules and 19 of 20 in control logic on
both ECOs. The record items compared the ECOs' figures with those recorded in run 012 and passed, and the frozen items
passed with the committed exceptions.

Both release 1.1 configurations failed one item, the one that ``signoff/pending`` lists as a fault of the command:

.. code-block:: text

   fail registers: 2 of 14119 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
                   [open: tool: ...]

With the release bars an open item fails, so the two configurations end SIGNOFF FAIL rather than OPEN; every other item
passed, as in run 011. The same cones pass the item in both ECO configurations, and ``make filter-hit-proof`` proved them
equal to the RTL's equations on all four final netlists in this run.

The final DEFs of all four layouts, and the ECOs' abstracts and netlists, are byte for byte those of the builds in this
checkout that run 012 judged, so run 012's figures hold for the release.

=================================  ==================  ==================  ==================  ==================
Figure                             850 MHz 1.1         850 MHz ECO         1 GHz 1.1           1 GHz ECO
=================================  ==================  ==================  ==================  ==================
setup slack, func SS               +222.9 ps           +140.7 ps           +77.8 ps            +62.1 ps
setup slack, shift SS              +4.57 ns            +4.57 ns            +4.57 ns            +4.57 ns
hold slack, FF (both modes)        +5.5 ps             +10.6 ps            +5.9 ps             +11.3 ps
walker wait (bench)                (no run)            8                   (no run)            8
event rate (bench workload)        0.9285              0.9032              0.9285              0.9032
placed cells                       58,937              64,497              61,114              66,616
IR drop, worst rail (estimate)     1.64%               1.64%               1.94%               1.93%
power in the workload (estimate)   111.2 mW            111.6 mW            130.9 mW            131.4 mW
mutants, all and control           28 of 30, 18 of 20  26 of 30, 19 of 20  28 of 30, 18 of 20  26 of 30, 19 of 20
=================================  ==================  ==================  ==================  ==================

Not run: a top with any of the views, and the memories' own layouts, which are abstracts.
