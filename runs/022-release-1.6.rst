022 Release 1.6
===============

A fresh clone of commit 9c81990, with an empty build folder and an empty home directory, was rebuilt with
``make release``: four chains side by side at 8 threads each (the 850 MHz block and its ECO 1, the 1 GHz grade and its
ECO 1, the derivative and ECO 2, and B0), then the six released layouts' final DEFs against release 1.5's sums. The
command was signoff 1.6d.

Two starts did not run as planned:

- The first start, from commit 3234bb0, let the parent's four jobs reach each chain's own makes, so the derivative's and
  B0's checks ran beside the flows that build their layouts and failed on missing files. It was stopped after 11
  minutes. Commit 9c81990 runs each chain's steps one at a time.
- In the second start four sign-off runs went side by side once the first layouts stood, and the machine's 47 GB ran
  out: the kernel killed a process of ``needlefish``'s and of ``needlefish_b0``'s sign-off, and later of
  ``needlefish_compact_eco2``'s, and their chains went on without a verdict. The other configurations' sign-off runs
  went to their end. The killed runs were started again
  on the same build folder (``signoff run signoff/NAME.toml --release -j 8``), once memory allowed. Commit
  4ce1d18 lets at most two sign-off runs go at once; no full release has run with it yet.

So release 1.6 was not judged by one ``make release`` within four hours: see Verdicts and Time.

Layouts
-------

The final DEFs of the six released layouts equal release 1.5's (``make release-sums``, ``sha256sum -c
runs/019-def-sums.txt``):

.. code-block:: text

   needlefish/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_1g/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_1g_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_compact/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_compact_eco2/results/asap7/needlefish/eco2/6_final.def: OK

B0's final DEF equals run 021's (SHA-256 7f106f7d...).

B0's own checks
---------------

.. code-block:: text

   check_abstract (own views), check_clock, check_bands, check_vt, check_floorplan (final DEF): 0 failed
   scan shift PASS; xcheck unknown, random-1, random-2 PASS
   filter-hit-proof and filter-hit-rtl-proof (B0's patched RTL): PASS; the RTL bad case found unequal
   equiv-final: exit 0 in 20 s; equiv-final-bad: exit 1 in 152 s
   check_memory_feeds: PASS, 28 memory clock pins fed as planned; its bad case refused
   cosim: 0 mismatches; cosim-bad and b0-cosim-gate-bad fail, as they must
   equiv-final-gate-bad: exit 2 in 568 s (no answer, listed)

ECO 2's rate on B0's netlist
----------------------------

``make GRADE=b0 b0-rate-seeds`` ran the workload with CONTROL bit 1 set over seeds 1 to 22 with B0's patched RTL and
its routed netlist (the final DEF of run 021, equal to this run's) in lockstep, after the release's chains had ended:
22 runs passed with 0 mismatches, and every rate reaches 0.9 on both ports.

.. code-block:: text

   minimum 0.9180 (seed 14 port 0), maximum 0.9301 (seed 9 port 0)
   0 of 44 rates below 0.90

Seed 1 gives 0.9268 here, from the simulator of the lockstep runs, where sign-off's Verilator gives 0.9263 on the same
RTL (run 018 gives the cause).

B0's abstract
-------------

Once the 850 MHz chain had built ``needlefish_eco1``'s views, ``make GRADE=b0 b0-abstract`` held B0's abstract to
them, and its bad case, with pin ``ev0_data[0]`` moved by 0.216 um, was refused:

.. code-block:: text

   pass  grade/size: 263.520 x 166.320 um against 263.520 x 166.320 um
   pass  grade/pins: 187 pins, 0 missing from the other grade, 0 with another direction or shape, 0 extra
   pass  grade/obstructions: 8 layers compared, M7 and V7 shape by shape, 0 differ
   FAIL  grade/pins: 187 pins, 0 missing from the other grade, 1 with another direction or shape (ev0_data[0]), 0 extra

Verdicts
--------

With the release bars, from the chains:

.. code-block:: text

   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are release 1.5's verdicts. The other four configurations have no verdict from this run:

- ``needlefish``, ``needlefish_b0`` and ``needlefish_compact_eco2``: their sign-off runs in the chains were killed for
  memory, and the runs started again on the same build folder ended after 30 to 85 minutes, by further memory kills
  and with the shell that had started them. Their
  layouts are release 1.5's and run 021's byte for byte, and every item that had finished before a run ended passed
  (B0: every check through ``rtl``, ``power`` and ``coverage``).
- ``needlefish_1g_eco1``: its chain ended with the machine's other runs before its sign-off did; its final DEF equals
  release 1.5's.

A third sign-off run of ``needlefish_b0`` with the release bars, alone on the machine apart from a CI run, went to its
end on this run's build folder (42 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2541 s
   FAIL  goals        10 of 11 items passed, 0 s
           fail standard_cell_power_mw: 18.502 (at most 18.3)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL needlefish_b0 (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

B0 fails only the miss that ``signoff/pending`` lists, and every figure lies within 2% of run 021's rows.

Time
----

The second start ran from 11:12 to about 13:50 and left four configurations without a verdict, so release 1.6 did not
pass one ``make release`` within four hours. The release 1.1, derivative and B0 layouts, with their views, stood within
the first 20 minutes, and each ECO layout soon after its chain's first sign-off run had started. The sign-off runs decide the time: alone one takes about 45 minutes, and four at a
time exhaust the memory. Commit 4ce1d18 lets two go at once; with seven runs that gives about three and a half hours,
which has not been tried.
