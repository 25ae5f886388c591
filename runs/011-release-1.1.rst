011 Release 1.1
===============

A fresh clone of commit 48769ee, with an empty build folder and an empty home directory, was rebuilt with
``make release`` at 8 threads. For each grade in turn, 850 MHz first, it ran synthesis, the flow to GDS with the frozen
outline and the ECO round, the hand-off views with the abstract check (for the grade also against the 850 MHz part's
abstract), the project's own checks, and ``signoff run ... --release``. The whole run took 51.7 minutes.

.. code-block:: text

   overflow_edges 0                                         (both grades)
   router_violations 0                                      (both grades)
   pass  grade/pins: 187 pins, 0 missing from the other grade, 0 with another direction or shape, 0 extra
   pass  grade/obstructions: 8 layers compared, M7 and V7 shape by shape, 0 differ
   check_abstract: 0 failed                                 (both grades)
   xcheck unknown PASS, xcheck random-1 PASS, xcheck random-2 PASS, scan shift PASS   (both grades)
   SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was left out (``not_run`` is empty in both reports) and nothing is open. The record items compared each grade's
figures with those recorded in run 010 and passed. The final DEF, the netlist, the abstract, the SS timing view, the
functional constraints and the slow parasitics of both grades have the same SHA-256 as run 010's, so every figure of run
010 holds for the release.

With the release bars only the design's own bench counts for mutants: 28 of 30 over all modules and 18 of 20 in control
logic in both grades, with 10 and 25 (argued equivalent in the testbench notes) and the counters' 109 and 111 surviving.
The second bench that catches 109 and 111 does not count at a release.

Not run: a top with either grade's views, and the memories' own layouts, which are abstracts.
