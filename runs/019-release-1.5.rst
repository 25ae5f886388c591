019 Release 1.5
===============

A fresh clone of commit 1813edd, with an empty build folder and an empty home directory, was rebuilt with
``make release TOOL_THREADS=8``, as release 1.4 was. For each grade in turn, 850 MHz first, it ran release 1.1's flow
to GDS with its ECO round, views, own checks and ``signoff run ... --release``, then functional ECO 1 on that layout;
then the compact derivative's flow, views, own checks and sign-off, and last functional ECO 2's copy, synthesis,
metal-only stage, views, own checks and sign-off. The own checks now include the checks against the RTL of run 018
(``filter-hit-rtl-proof`` with its bad case, ``cosim``, and ``equiv-final`` with its bad case on both grades' release
1.1 layouts; ``filter-hit-rtl-proof``, ``cosim`` with its bad case and ``eco2-equiv-synth`` on ECO 2's). The
command was signoff 1.6d.

.. code-block:: text

   check_abstract, check_clock, check_bands, check_vt: 0 failed                  (all six layouts)
   xcheck, scan shift, filter-hit-proof: PASS                                      (all six)
   filter-hit-rtl-proof: PASS 9 to 12 s; its bad case exit 1                       (850 MHz and 1 GHz 1.1; ECO 2 without bad case)
   cosim: 0 mismatches in 9 runs (1.1, each grade) and 12 runs (ECO 2)
   cosim-bad: fails on filter_hit_q[0] (6,854 mismatches in the workload)          (ECO 2)
   equiv-final: EQUIVALENT in 17 s; equiv-final-bad: exit 1 in 114 s              (850 MHz and 1 GHz 1.1)
   eco2-equiv-synth: EQUIVALENT in 12 s                                            (ECO 2)
   check_floorplan: 0 failed (compact and ECO 2, final layouts); 1 failed (compact, bad case, refused)
   ECO 2: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, spares_used 7, nets_rerouted 22, route_markers 0
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults

The verdicts are release 1.4's. Three configurations pass every check with the release bars. The other three fail only
the rtl item, on ``u_filter.filter_hit_q[0]`` and ``[1]`` (2 of 14119, 14119 and 14148 registers under the default
draw), which ``signoff/pending`` lists as a fault of the command with run 018's evidence; with the release bars an open
item fails. Every check that stands in for the item passed on those three layouts, and each bad case failed.

Time: 248.6 minutes (release 1.4: 171.0), with the new own checks and the probes
below running beside it at 3 threads.

No RTL, flow script, constraint or sign-off configuration has changed since release 1.4 (commit 17460f3): the commits
between them touch the checks, their make targets, CI, documents and run records. Every stage repeats exactly at a
fixed thread count, and both releases ran at 8 threads, so the six layouts are taken to be release 1.4's. They were not
compared byte for byte: run 017's builds are not kept, and its record gives no sums. Instead: every figure of ``runs/signoff.csv`` (15 to 20
a configuration, 98 in all) equals this run's at the file's six significant digits, and so does every figure of run
017's table (setup, hold, placed cells, IR drop, power); the record item of each configuration passed.
The SHA-256 sums of the final DEFs stand below, so that a later release can be compared byte for byte:

.. code-block:: text

   dabcbd5965b8149e493bddc1141e502e001781c80b5a6067b39021d8ed945bd9  needlefish          (eco/6_final.def)
   90a1decfa252565fb0c901bbb39e465c60e2d472a1927a2418559cbf54e66c1e  needlefish_eco1     (eco1/6_final.def)
   93bc06c9d0b477931099473a015c2790915840378ff8d35b991dd75d501c45ed  needlefish_1g       (eco/6_final.def)
   d0132b2dbebe62cb6e8521e547bc9c1c3d475e81249320f7c57760c45724340d  needlefish_1g_eco1  (eco1/6_final.def)
   c0bcd51ad5f57c40d62e9f7668353efc0acd454f80b6d32a6bbb58ace232b3cd  needlefish_compact  (eco/6_final.def)
   1b1174fe273fb5313101d6f091a0a2322931362aa49c2473e4aca98eb5899f1c  needlefish_compact_eco2  (eco2/6_final.def)

The rtl item's draws on the release's own layouts
-------------------------------------------------

Beside the release run, ``signoff run CONFIG --only rtl --seed N -j 3 --out ...`` ran on the layouts of this release
as each configuration finished, to repeat run 018's finding on them:

.. code-block:: text

   needlefish          --seed 1   PASS rtl, 6 of 6 items (every register proved equal)
   needlefish          --seed 3   OPEN rtl: 2 of 14131 registers' next states differ from the RTL: u_filter.filter_hit_q[0], [1]
   needlefish_1g       --seed 1   PASS rtl, 6 of 6 items
   needlefish_eco1     --seed 7   FAIL rtl: 2 of 14159 registers' next states differ from the RTL: u_filter.filter_hit_q[0], [1]
   needlefish_1g_eco1  --seed 8   FAIL rtl: 2 of 14159 registers' next states differ from the RTL: u_filter.filter_hit_q[0], [1]
   needlefish_compact  --seed 7   FAIL rtl: 2 of 14159 registers' next states differ from the RTL: u_filter.filter_hit_q[0], [1]
   needlefish_compact_eco2  --seed 3   PASS rtl, 6 of 6 items

Each verdict and register count is the one that run 018 found under the same draw on the development builds. (A
configuration without a pending row prints FAIL, one with a row OPEN.) So on the release's layouts too, the item's
verdict on the two flags follows the draw, and the three configurations that pass it with the default draw fail it
under another. These probes were runs of their own; the release's verdicts above are the default draw's.

CI
--

``.ci/run`` (``make ci``) on a fresh clone of commit 1813edd, with an empty home and nothing else running on the 15
cores, passed in 18.6 minutes (1,117 s; 91.7 CPU minutes), under the 20-minute aim. Its three streams ran side by side:
the bench with coverage and mutants at 6 threads, the other benches at 4 and the flows through placement at 5. Before
the split, the same tests run as one sequence at 8 threads had taken 25.7 minutes alone, and the split had taken 24.8
minutes at 7 threads beside a release run. ECO 2's bench (``make eco2-bench``) stays in CI.

Not run in this release: the 22-seed rate sweep (``make GRADE=compact eco2-rate-seeds``) and the late-clear mutant
(``make GRADE=compact eco2-late-clear``), both run on the final bench patch in run 018's work and unchanged since; the
Murphi models (``make model``, outside CI); DRC of the whole die (the deck ran on sampled windows); a device-level LVS;
and a top with any configuration's views.
