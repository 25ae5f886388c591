015 Release 1.3
===============

A fresh clone of commit 7ea3edf, with an empty build folder and an empty home directory, was rebuilt with
``make release`` at 8 threads. For each grade in turn, 850 MHz first, it ran release 1.1's flow to GDS with its ECO
round, views and own checks and ``signoff run ... --release``, then functional ECO 1 on that layout with its views, own
checks and ``signoff run ... --release``; then the compact derivative's flow from the patched copy's synthesis to GDS,
its views, its own checks and ``signoff run signoff/needlefish_compact.toml --release``. The whole run took
122.8 minutes.

.. code-block:: text

   check_abstract, check_clock, check_bands, check_vt: 0 failed                  (all five layouts)
   xcheck, scan shift, filter-hit-proof: PASS                                      (all five)
   check_floorplan: 0 failed                                                       (compact, final layout)
   FAIL  scan/port_buffers: 1 scan ports without their own buffer (scan_out[0] at _075204_)   (compact, bad case, refused)
   [INFO FLW-1050] ECO: 0 new or resized cells, 0 moved, 0 nets to route again.    (compact, last round)
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The compact derivative and both ECO configurations passed every check with the release bars. The derivative's record
item compared its figures with those that run 014 recorded and passed (18 of 18). Both release 1.1 configurations
failed only the rtl item, which ``signoff/pending`` lists with a 'tool:' reason, as in run 013; with the release bars an
open item fails.

The final DEFs of all five layouts, and the derivative's netlist and abstract, are byte for byte those of the builds
that runs 013 and 014 judged, so those runs' figures hold for the release:

=================================  =============  =============  =============  =============  =============
Figure                             850 MHz 1.1    850 MHz ECO    1 GHz 1.1      1 GHz ECO      compact
=================================  =============  =============  =============  =============  =============
die area                           43,828.7 um2   43,828.7 um2   43,828.7 um2   43,828.7 um2   36,446.7 um2
setup slack, func SS               +222.9 ps      +140.7 ps      +77.8 ps       +62.1 ps       +211.0 ps
hold slack, FF (both modes)        +5.5 ps        +10.6 ps       +5.9 ps        +11.3 ps       +12.4 ps
placed cells                       58,937         64,497         61,114         66,616         58,810
IR drop, worst rail (estimate)     1.64%          1.64%          1.94%          1.93%          1.72%
power in the workload (estimate)   111.2 mW       111.6 mW       130.9 mW       131.4 mW       112.2 mW
=================================  =============  =============  =============  =============  =============

CI (the README's test command, ``make ci``, on another fresh clone with an empty home, at 6 threads beside this run)
passed in 16.4 minutes, with the derivative's placement, floorplan check, feed points and early sign-off run in it.

Not run: a top with any of the views, a trial metal-only ECO from the derivative's spares, and the memories' own
layouts, which are abstracts.
