004 Wider chip grid straps and the final sign-off
=================================================

Commit 7333a3c (RTL e71da15), rebuilt from an empty build folder with ``make layout``, the project's own checks, and
``signoff run signoff/needlefish.toml --record``. The only change from run 003 is the chip grid: each M8 and M9 strap is a
bundle of five 1.92 um fingers on the same centres (see the specification, Power grid). Global route left 9 overflow edges,
each one track over the derated capacity, within the gate of 12; detailed routing closed with no marker.

Split by layer along the worst path of run 003, the VSS drop at the south-west region memory was 12.7 mV on M8, 6.7 on M6,
4.1 on M7, 3.2 in the memory's pins, V4, V5 and M5, and 1.5 in V6 to V8, 28.5 mV in all. The single 1.6 um M8 strap made
the current run 35 um east on M6 and M7 to the ground bump. With the wider straps the same spot drops 12.7 mV.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           (drop/VSS and drop/VDD)
   PASS  drc          3 of 3 items passed   (121736 markers lie in 14 rules that stock blocks break too)
   PASS  routing      5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   FAIL  ir           fail pending/drop/VSS: nothing fails under the pending row needlefish:ir:drop/VSS: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row needlefish:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL needlefish (not signed off): 27 passed; failed: ir, record

Every check passed; the run failed only on the two pending rows that no longer covered a failure. The rows were removed and
``signoff run signoff/needlefish.toml`` was run again on the same layout (25 minutes):

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD 0.82814 % (at most 3), 5.8 mV at u_region.gen_macro[1].u_memory.u_macro (34.012, 103.488)
           drop/VSS 1.7874 % (at most 3), 12.5 mV at u_region.gen_macro[2].u_memory.u_macro (14.98, 62.736)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

================================  =============  =============
Figure                            Run 003        Run 004
================================  =============  =============
setup slack, func SS              +137.8 ps      +138.5 ps
hold slack, FF                    +5.8 ps        +3.7 ps
VSS drop with the estimates       4.08%          1.79%
power in the workload             111.3 mW       111.0 mW
placed cells                      61,856         59,909
SLVT share                        0.5%           1.0%
clock skew, typical (own check)   25.8 ps        21.4 ps
worst clock slew, typical         46.3 ps        49.0 ps
global-route overflow edges       3              9
router markers                    0              0
================================  =============  =============

The project's own checks on this layout: clock skew 21.4 ps and clock slew 49.0 ps at the typical corner, M7 bands at 33.4% of
the tracks with nothing inside, SLVT 628 of 59,909 cells, the abstract check, the four-state reset run from an unknown and two
random starts, and the scan shift through all 16 chains all passed.

What stays open: global route is not clean (9 edges). A placement change that gave 0 edges in three runs on this grid
(density caps at the channel mouths and behind the filter memories, a wider region channel, a lower placement density) was
found but not yet taken through routing and sign-off.

A weakness of the global-route gate was found with it: the router writes a congestion report only for a route that
overflows, and the gate counts the last report it finds. A route without overflow therefore stops a fresh build (no report),
and in a reused build folder counts an earlier run's report. Every layout so far overflowed, so no run was judged wrongly,
but the gate must be mended before the placement change above is taken in.
