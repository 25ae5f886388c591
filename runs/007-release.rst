007 Release 1.0
===============

A fresh clone of commit 2813ccf, with an empty build folder, was rebuilt with ``make release`` at 8
threads: synthesis, the flow to GDS with the frozen outline and the ECO round, the hand-off views with the abstract
check, the project's own checks, and ``signoff run signoff/needlefish.toml --release``. The run took 25.4 minutes, 21.5
of them in the sign-off command, and exited 0.

.. code-block:: text

   check_abstract: 0 failed
   pass  clock/skew: 23.6 ps over 14077 registers (at most 30)
   pass  clock/slew: worst 50.2 ps at u_filter.gen_macro\[0\].u_memory.u_macro/rclk over 18891 pins of 2394 nets (at most 60)
   pass  bands/share: 11 bands hold 1375 of 4118 M7 tracks (33.4%)
   pass  bands/empty: 0 signal, 0 supply and 0 pin shapes on M7 inside the bands
   pass  vt/slvt: 271 of 63704 cells SLVT (0.4%, at most 35%), 63433 LVT, 0 of another flavour
   xcheck unknown PASS, xcheck random-1 PASS, xcheck random-2 PASS
   scan shift PASS
   PASS  mutants      2 of 2 items passed
           all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report lists no check as not run. The checks that are not applicable have nothing to judge in this block: no
configuration freezes anything (no ECO is asked for), the kit has no antenna rules, no view is committed to be compared
with a rebuilt one, no macro is a hardened block, and no fault of the project's own is listed.

The release bars found nothing that the plain sign-off of run 006 had not. The layout is the same as run 006's: the final
DEF, the netlist, the abstract, the three timing views, both parasitics files and both constraint files have the same
SHA-256 in both builds. The two GDS files differ only in 712 bytes of the time stamps of their BGNLIB and BGNSTR records.
The sign-off figures are therefore those of run 006 (hold +8.7 ps at FF, setup +138.3 ps at SS, VSS drop 1.65%, VDD
0.77%, 63,704 cells), and the integration notes, read from run 006, describe these views.

Against run 006, only the testbench changed: it now kills three more mutants, so the mutant counts rose from 27 to 28 of
30 and from 18 to 20 of 20. The two survivors (10 and 25) are argued equivalent at the ports in the testbench notes.

What was not run here: the bench at 12 banks (``make bench-12``, run in CI and at commit 616d2a0, with the workload at
0.8518 events a cycle a port), the simulator runs of the bench in both simulators (``make sim``), the Murphi models
(``make model``), and the bad cases of the own checks, which were seen to fail on earlier layouts. The picture in the
README was drawn from this run's final DEF with ``make routed-picture-to-doc``.
