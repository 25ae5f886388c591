021 The B0 revision
===================

B0 was built with ``make GRADE=b0`` at 8 threads from the working tree that became commit d194273, first as it stood
and then with one change at a time, each judged at global route and on the final layout by the flow's own figures, the
project's clock check and, where power decided, by ``signoff run signoff/needlefish_b0.toml --only power`` (signoff
1.6d). The final layout was then built again from that commit, went through the project's checks and was signed off
with ``--record``, which wrote B0's rows of ``runs/signoff.csv``. Run 020 is the baseline.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 10 9 9 17

   * - Build
     - Change against the one before (or the first)
     - Hold buffers
     - Cells (um2)
     - Setup (ps)
     - Standard cells mW
     - Clock check at TT (skew, slew)
   * - 1
     - first: gates as ICGx4 in the wrappers, fed like the banks' buffers, pins aimed at the bank pins
     - 4,406
     - 9,580.8
     - +194.8
     - 18.865
     - 22.7 ps, 60.3 ps (fail)
   * - 2
     - 1 with the tree's skew bound at 60 ps, not 24
     - 3,841
     - 9,521.0
     - +195.9
     - 18.800
     - 30.9 ps (fail), 65.7 ps (fail)
   * - 3
     - every memory pin aimed at 90 ps ahead, feeds on distant taps (three variants)
     - 3,886 to 4,215
     - 9,532 to 9,568
     - +169 to +198
     - (not read)
     - 36 to 40 ps (fail), 75 to 82 ps (fail)
   * - 4
     - power recovery after the tree (``repair_timing -recover_power 100``) on a fourth variant of 3
     - (a)
     - (a)
     - +69.1
     - 19.205
     - (not read)
   * - 5
     - gates through ``clock_gate`` and sized by the hook (ICGx8DC), tree aimed at 33 ps (load ratio 0.6)
     - 4,512
     - 9,496.0
     - +221.7
     - 18.502
     - 23.9 ps, 55.4 ps
   * - 6
     - 5 without the floorplan's timing repair (``REMOVE_ABC_BUFFERS``)
     - 4,764
     - 9,550.5
     - +186.8
     - 18.486
     - 22.4 ps, 57.8 ps
   * - 7
     - 5 with the load ratio at 0.7 or 0.8, or placement without timing drive
     - (b)
     - (b)
     - (b)
     - (b)
     - 32.4 ps at the tree (0.7)

Cells are the flow's standard-cell area without fill and taps, which equals sign-off's ``cell_area_um2`` (build 1
read 9,580.8 in both). Standard-cell power is sign-off's clock, sequential and combinational power in the workload. (a)
Build 4 added 1,123 buffers and upsized 2,190 cells, with 58,320 cells against 57,961. (b) Stopped at the tree: the
hook refused a gated pin 32.5 ps from the bank pins (placement without timing drive, and 0.8), and 0.7's tree had 32.4 ps
of skew before routing.

Build 5 is the final layout. Rebuilt from commit d194273 (final DEF SHA-256 7f106f7d...), it gave the same figures, and
its synthesis and placement rebuilt once more came out the same, so the later stages were not redone.

Hold before repair
------------------

``scripts/hold_causes.tcl`` on the tree's database of build 1, FF, func, endpoints under 15 ps with the 3,192 hold
buffers taken out:

.. code-block:: text

   class cause clocks endpoints
   input short_path none 212
   register_to_memory short_path two_gates 219
   register_to_memory skew two_gates 57
   register_to_register skew two_gates 530
   register_to_scan skew one_leaf 390
   register_to_scan skew two_gates 1116
   register_to_scan skew two_leaves_one_gate 15

   2.1 29.4 skew two_gates u_update.gen_stage[2].pair_q[108]$_DFF_P_/QN u_update.gen_stage[3].pair_q[108]$_DFF_P_/D
   -4.7 14.2 short_path two_gates gen_bank[7].u_bank.request_data_q[45]$_DFFE_PP_/QN gen_bank[7].u_bank.u_memory.u_macro/wd_in[45]

The register-to-register endpoints have a median clock gap of 27.9 ps (capture late less launch early) over 587 paths,
and 554 of build 3's 861 lie in the update pipes, most on ``pair_q`` from one stage to the next. The tree builder
reported for build 1 (and the same tree at bounds 8, 14 and 24 ps, with and without ``-useful_skew 0`` and clock gate
copies):

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 41 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 24 ps. A limit of about 49 ps leaves room.
   [INFO CTS-0901]  Latency 306.7 - 328.4 ps, skew 21.7 ps, largest slew at a register 25.4 ps, wire 47950 um

At a bound of 60 ps it found nothing to gain by skew on purpose and built a shorter tree (272 to 299 ps), which took the
register-to-register endpoints to 467 and the hold buffers to 3,841 (build 2), but failed the skew target once routed.
Aiming the memory pins at 90 ps ahead took the register-to-memory endpoints from 276 to 16 (build 3) and failed the
clock check. Neither was kept; the specification gives the causes (B0 revision, Hold repair). Build 5's tree database
has 2,864 endpoints under 15 ps: 723 register to register, 290 register to memory, 218 from the ports and 1,633 scan hops.

Final layout
------------

The own checks on build 5 (``make GRADE=b0`` with the final checks, at 8 threads):

.. code-block:: text

   check_clock: 0 failed (skew 23.9 ps, slew 55.4 ps at TT); check_bands, check_vt, check_floorplan (final DEF): 0 failed
   check_floorplan, scan_out[0] moved off its buffer: 1 failed (refused, as it must be)
   scan shift: 16 chains, 887 to 888 flops, PASS; xcheck unknown, random-1, random-2: PASS
   filter-hit-proof, filter-hit-rtl-proof (against B0's patched RTL): EQUIVALENT; the RTL bad case: NOT-EQUIVALENT
   equiv-final: exit 0 in 18 s (against B0's patched RTL); equiv-final-bad: exit 1 in 101 s
   check_memory_feeds: PASS, 28 memory clock pins fed as planned, at corner SS
   check_memory_feeds, filter memory 0's read gate moved onto a flip-flop's leaf: 3 failed (refused; the pin arrives
     99.8 ps after the bank pins, on a leaf that clocks a flip-flop, 27 of 28 pins as planned)
   cosim: 0 mismatches in 12 runs; cosim-bad: fails on filter_hit_q[0]
   b0-cosim-gate-bad (filter memory 0's read gate on memory 1's enable): fails at cycle 418
   b0-equiv-gate-bad: exit 2 (no answer) after 519 s at the 600 s budget, and after 917 s at 1,800 s
   b0-memory-power: every memory carried at no less than its estimate; without the two-port adder: 6 BELOW

``b0-abstract`` and its bad case were not run to an answer on this build: the target first held B0's abstract to no
reference (the check's own setting overrode it), and then its copy of ``needlefish_eco1``'s abstract from run 019 was
empty, which the check refused (``grade/read``). The bad case's first form also edited the wrong line. Both are mended,
and run 022 holds B0's abstract to the one that its 850 MHz chain builds.
The equivalence checker's answer on the swapped enable stays open: it finds no relation between the registers once a
memory's clock pin differs, and the lockstep runs carry that case.

Power by kind of cell in the workload (``scripts/power_groups.py`` on sign-off's instance table, without the
``macro_mw`` adders), against ``needlefish_eco1`` (run 020):

=================  ==========  ==========  ==========  ==========
Group              B0          mW          eco1        mW
=================  ==========  ==========  ==========  ==========
pattern banks      16          38.760      16          38.760
region memories    4           8.101       4           18.869
filter memories    2           4.229       2           9.432
memory gates       12          0.084       (none)
clock gates        239         0.189       239         0.180
clock tree         1,268       4.245       1,991       4.917
hold buffers       4,512       0.619       12,307      0.770
registers          14,244      7.818       14,195      7.699
other logic                    5.547                   5.734
total                          69.592                  86.361
=================  ==========  ==========  ==========  ==========

The utilization by the project's script is 53.39% (9,496.0 um2 of cells, 82.2 um2 of them in 672 spare cells, with 12,921.2 um2 of macros in a core of 41,990.4 um2).

Sign-off, ``signoff run signoff/needlefish_b0.toml --record -j 8``:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1375 s
   PASS  mutants      2 of 2 items passed, 2675 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
   FAIL  goals        10 of 11 items passed, 0 s
           fail standard_cell_power_mw: 18.502 (at most 18.3)
   figures: ... cell_area_um2=9496 power_mw=101.47 setup_slack_ns=0.22522 hold_slack_ns=0.011305 standard_cell_power_mw=18.502
   SIGNOFF FAIL needlefish_b0 (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl item proved every register equal under the default draw. Standard-cell power is the one miss, and
``signoff/pending`` now lists it, so the configuration ends SIGNOFF OPEN, and with the release bars it fails that item.
An earlier sign-off of build 1, whose RTL put the kit's gate cell in the wrappers, caught 25 of 30 mutants (83.3%, under
the 85% bar): its draw held a mutant that keeps a bank's control gate open, which changes only power. The final RTL's
draw caught 26 of 30.
