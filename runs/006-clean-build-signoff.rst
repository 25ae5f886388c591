006 Sign-off from a fresh clone
===============================

A fresh clone of commit c11d8bc, with an empty build folder, was rebuilt with ``make signoff`` at 8 threads: synthesis, the
flow to GDS with the frozen outline and the ECO round, the hand-off views, the project's own checks, and ``signoff run
signoff/needlefish.toml``. The figures of this layout had been recorded with ``--record`` in a run of its own on run 005's
build of the same commit content (the final DEF and netlist of both builds have the same SHA-256). The whole run took 23.5
minutes, 20 of them in the sign-off command.

.. code-block:: text

   overflow_edges 0
   router_violations 0
   pass  clock/skew: 23.6 ps over 14077 registers (at most 30)
   pass  clock/slew: worst 50.2 ps at u_filter.gen_macro\[0\].u_memory.u_macro/rclk over 18891 pins of 2394 nets (at most 60)
   pass  bands/empty: 0 signal, 0 supply and 0 pin shapes on M7 inside the bands
   pass  vt/slvt: 271 of 63704 cells SLVT (0.4%, at most 35%), 63433 LVT, 0 of another flavour
   xcheck unknown PASS, xcheck random-1 PASS, xcheck random-2 PASS
   scan shift PASS
   check_abstract: 0 failed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.769 % (at most 3), 5.38 mV at memory_clock_5 (227.664, 104.49)
           drop/VSS 1.6527 % (at most 3), 11.6 mV at u_region.gen_macro[2].u_memory.u_macro (14.98, 62.736)
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The global-route gate passed on this run's own summary in a fresh folder, which the gate of run 004 could not have done.
The die and core are the frozen figures (the floorplan check and the goals), and the limits' new goal on
``die_area_um2`` passed at 43,828.6 um2.

==================================  =============  =============
Figure                              Run 004        Run 006
==================================  =============  =============
setup slack, func SS                +138.5 ps      +138.3 ps
setup slack, shift SS               met            +4.44 ns
hold slack, FF (both modes)         +3.7 ps        +8.7 ps
TNS, setup and hold                 0              0
global-route overflow edges         9              0
router markers                      0              0
placed cells                        59,909         63,704
utilization, routed                 54.2%          54.9%
VSS drop with the estimates         1.79%          1.65%
VDD drop with the estimates         0.83%          0.77%
clock skew, typical (own check)     21.4 ps        23.6 ps
worst clock slew, typical           49.0 ps        50.2 ps
SLVT share                          1.0%           0.4%
power in the workload (estimate)    111.0 mW       111.5 mW
==================================  =============  =============

The cells grew by 3,795: 1,494 with the density caps, which spread the band and gave repair longer wires, and 2,301 hold
buffers of the ECO round. Setup moved by 0.2 ps. The worst hold endpoint is a scan hop in the region reorder buffers
(``u_region.gen_reorder[4].gen_held[1].result[16]`` to ``gen_reorder[3]``), and the event inputs keep 15.7 ps at FF (``make analysis-hold`` on the same layout).

The wider region channel of run 005 moved the region memories 10.8 um in from the west edge, and the pin script spreads
both event ports over the whole west edge (1.49 to 1.58 um apart, where earlier layouts had 0.82 to 0.91 um). The
outline, the bands, the supply straps and the east and south pins are unchanged. The integration notes give the new pin
positions, read from this run's abstract.

The testbench of this run is that of commit c11d8bc, before the mutant and 12-bank work of the following commits, so its
mutant counts are 27 of 30 and 18 of 20. The release run repeats the build with the later bench.
