018 The rtl item's verdict on the filter's hit flags
=====================================================

Release 1.4 failed the sign-off rtl item in three of its six configurations (``needlefish``, ``needlefish_1g`` and
``needlefish_compact_eco2``), each on the same two registers, ``u_filter.filter_hit_q[0]`` and ``[1]``. This run
looked for the cause. Every probe used ``signoff run CONFIG --only rtl -v --out build/signoff/probe-...`` on the
development builds of commit 1676e7d, whose final DEFs are those of release run 017, with signoff 1.6d.

Result: the verdict follows the command's own draw, not the design. On the same final netlist and RTL, some values of
``--seed`` find both registers apart from the RTL and others prove every register equal, in all six configurations,
the three that sign-off passes included. The routed netlists equal the RTL in the project's own checks, which
compare with the RTL itself. So the rows in ``signoff/pending`` stay as faults of the command, rewritten with this
evidence, and no design, flow or configuration change was made for the item.

What the item records
---------------------

Side by side, the failing ECO 2 and the passing derivative under the default draw:

.. code-block:: text

   needlefish_compact_eco2   OPEN  rtl   5 of 6 items passed, 230 s
     fail registers: 2 of 14148 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
     points.txt:  differs registers u_filter.filter_hit_q[0]
                  differs registers u_filter.filter_hit_q[1]
   needlefish_compact        PASS  rtl   6 of 6 items passed, 97 s
     pass registers: 14152 of 14152 registers' next states proved equal to the RTL
     points.txt:  (empty)

Neither run records a state, an input or a cycle for the two registers. points.txt says only "differs". The command's
folder keeps the last proof job of each reading. In both configurations the RTL was read first as written and the
large job (14,383 and 14,389 points) left nothing undecided. Only the failing run then read the RTL a second time in
optimised form, and its last job left nothing undecided either. Two small jobs wrote counterexamples (ECO 2: 4 cases
in a job of 793 points, the derivative: 1 case in a job of 617), but their files name no signals, so no value can be
tied to the two registers.

Narrowing down
--------------

The synthesized netlist of ECO 2 was judged before layout, as an unplaced DEF written from ``1_2_yosys.v`` (scratch
configuration under ``build/probe/``). It failed on the same two registers (2 of 14142), and the derivative's
synthesized netlist passed (14146 of 14146). The layout is therefore not the cause.

Under other draws of the same inputs:

===============================  ============  ============  ============  ============  ============  ============  ============  ============  ============
Configuration                    seed 0        1             2             3             4             5             6             7             8
===============================  ============  ============  ============  ============  ============  ============  ============  ============  ============
``needlefish``                   apart 14119   equal 14118   equal 14124   apart 14131
``needlefish_1g``                apart 14119   equal 14118   equal 14124   apart 14131
``needlefish_eco1``              equal         equal 14146   equal 14158   equal 14152   equal 14146   equal 14158   equal 14158   apart 14159   apart 14159
``needlefish_1g_eco1``           equal         equal 14146   equal 14158   equal 14152   equal 14146   equal 14158   equal 14158   apart 14159   apart 14159
``needlefish_compact``           equal 14152   equal 14146   equal 14158   equal 14152   equal 14146   equal 14158   equal 14158   apart 14159   apart 14159
``needlefish_compact_eco2``      apart 14148   apart 14160   apart 14160   equal 14141   apart 14148   equal 14147   apart 14160   equal 14153
===============================  ============  ============  ============  ============  ============  ============  ============  ============  ============

"apart" is the item's "2 of N registers' next states differ from the RTL: u_filter.filter_hit_q[0],
u_filter.filter_hit_q[1]", "equal" is "N of N registers' next states proved equal to the RTL", and N is the count
that the item gives. The default draw is seed 0: ``needlefish`` gives 14119 and "apart" with and without
``--seed 0``. The seed 0 entries of the ECO 1 configurations and of 1 GHz are those of release run 017. Blank cells
were not run.

Every configuration gives both verdicts. The three that sign-off passes (both ECO 1 layouts and the derivative, which
share ECO 1's RTL) fail under seeds 7 and 8, on the same two registers. The number of registers that the item
compares also follows the draw (14141 to 14160 on one netlist). The pattern of release 1.4 (1.0, ECO 1 and the
derivative pass, 1.1 and ECO 2 fail) is the pattern of the default draw over these inputs.

``signoff help logic`` describes the item as a comparison of each register's next state from matching start states,
where a point is proved, or rests on random runs when it is undecided, or fails. ``--seed`` is "another draw of mutants
and sampled points". A next state that is proved equal for every matching start state under one draw cannot differ
under another, so on each of these netlists one of the two verdicts is wrong. The project's checks below decide which.

Candidate causes
----------------

================================================  ==========================================================================
Candidate                                         Evidence
================================================  ==========================================================================
a register in the cone paired wrongly or not      The 336 leaves of the two cones are the RTL's own registers by name
at all (read halves, walker valids, the           (synthesis keeps every register, ``set_keep_registers``), and every cell
filter's reset copy, the clock gate's enable)     with a leaf keeps its name. The flags' cones, the read halves, the
                                                  walkers' ``candidate_valid_q``, ``u_reset.rst_filter`` and the enable of
                                                  ``u_control_gate`` prove equal to the RTL's own cones
                                                  (``filter-hit-rtl-proof``). The item's own pairing is not visible. Its
                                                  register count moves with the draw.
next state simplified under the gate's enable     The netlist's flops are plain flops behind the RTL's clock gate, and the
                                                  D pins and the ENA pin prove equal to the RTL's for every value of the
                                                  leaves (``filter-hit-rtl-proof``, a combinational proof with no
                                                  reachability assumed).
a difference only in states that no run reaches   Ruled out. The same combinational proof holds in every state, reachable
                                                  or not.
tag memory read before it is written, in a        Not observable. The item keeps no random run. In the project's
random run with the memory models                 lockstep runs from reset (``cosim``) the two designs read the same model
                                                  contents and never differ. A random draw that starts the two designs'
                                                  memories apart would explain a "differs" on exactly these registers,
                                                  whose cones are the only ones to compare whole tag words, but the records
                                                  cannot confirm it.
the command's records                             The verdict and the register count follow ``--seed`` on fixed inputs.
================================================  ==========================================================================

Project checks
--------------

=====================================================  ================  ==============  ================================
Check                                                  850 MHz 1.1       1 GHz 1.1       ECO 2
=====================================================  ================  ==============  ================================
``filter-hit-rtl-proof`` (flags and enable against     PASS 8 s          PASS 9 s        PASS 9 s
the RTL's own cones)
``filter-hit-rtl-proof-bad`` (read half inverted)      exit 1, as        exit 1, as      (run on 850 and 1 GHz)
                                                       expected          expected
``filter-hit-proof`` (against the reference)           PASS 7 s          PASS (run 017)  PASS 7 s
``cosim`` (bench runs, RTL and netlist in lockstep)    9 runs, 0         9 runs, 0       12 runs, 0 mismatches
                                                       mismatches        mismatches
``cosim-bad`` (flag 0 on flag 1's D net)               (run on ECO 2)                    fails at cycle 420 on
                                                                                         ``filter_hit_q[0]``, as expected
``equiv-final`` (routed netlist against the RTL)       EQUIVALENT 17 s   EQUIVALENT 15 s no answer in 600 s (see below)
``equiv-final-bad`` (``req_valid`` buffer inverted)    exit 1, 106 s     exit 1, 111 s
``eco2-equiv-synth`` (synthesis against the RTL)                                         EQUIVALENT 14 s
=====================================================  ================  ==============  ================================

The lockstep runs compare the RTL's flags with the netlist's (``!QN`` of each SDFHx1), and every output but
``scan_out``, at every edge after reset. A run in which neither flag is ever set fails, and each run listed set them in
28 to 7,213 cycles (the workload 6,842 on release 1.1 and 7,213 on ECO 2). The derivative's netlist gave 10 runs and
0 mismatches too.

The equivalence checker's replacement mode proves each routed netlist of release 1.1 equivalent to the RTL from any
power-up, with ``scan_en`` held low and the 101,415 fill and decap cells dropped. On ECO 2's routed netlist it had no
answer in its 600 s budget ("225 points rest on registers without partner"). Its gates come from the derivative's
synthesis and the spare cells, so the stage hints of the patched synthesis do not fit them. A run with the derivative's
hints was stopped after 120 s without an answer. Pairing by name had no partner for any register, because the reference
names registers by number. ECO 2's routed netlist is therefore linked to its RTL in two steps. ``eco2-equiv-synth``
proves the patched synthesis equivalent to the patched RTL, and sign-off's equiv item, where an undecided point fails,
proves the routed netlist equal to that synthesis register by register.

Outcome
-------

- ``signoff/pending`` keeps the three rtl rows as faults of the command. Each row now gives the draws and the verdicts,
  and the documented rule that they contradict.
- The stand-in checks now compare with the RTL itself (``filter-hit-rtl-proof``, ``cosim``, ``equiv-final`` or
  ``eco2-equiv-synth``), beside ``filter-hit-proof``. They run in the final checks of release 1.1 and ECO 2.
- The claim that the ECO configurations' netlists pass the item, so the cones must be right, is withdrawn. They pass
  it under the default draw only, and fail it under seeds 7 and 8.
- Not done: bisecting between release 1.0 and run 010. The draws above explain that history, and release 1.0's layout
  is no longer built. No passing draw is used anywhere, and the configurations run the command as they did.

ECO 2's loose ends
------------------

- Rate sweep on the final bench patch (``make GRADE=compact eco2-rate-seeds``, 6.4 min with the quick simulator build):
  with the bit set, 0.9180 (seed 14) to 0.9298 (seed 9) over seeds 1 to 22, seed 1 0.9263, 0 of 44 rates below 0.9.
  All 22 runs passed. The range equals release 1.4's.
- Late-clear mutant (``make GRADE=compact eco2-late-clear``, ``tests/cases/eco2_late_clear.patch``): the update pipes
  see a clear of CONTROL bit 1 one cycle late. The final ``test=update_first`` kills it (BENCH FAIL on TB-10 and
  TB-11, for example "TB-10, clear in cycle 15 on bank 11: a walker reached St in 18 and was granted in 39, bound 38").
  Its worst wait after a clear is 10 against 8 for the design. No bench case was added.
- Found on the way: the simulator and Verilator give the ECO copies' workload different event rates (0.9038 and
  0.9032; 0.9268 and 0.9263 with the bit set), though they agree on release 1.1's bench (0.9285). Random start states
  of the design do not move the simulator's figure. A trace of the ports in both simulators showed the first
  difference in the event words that the bench drives (cycle 292), with the same draws from its random source up to
  then. The frozen bench's workload calls the source in several arguments of one call (``offer_pair`` with two
  ``next_stream_word(port, stimulus.below(16))``, and ``event_word(page, 7'(stimulus.below(127)),
  stimulus.percent(50))``), whose evaluation order SystemVerilog leaves open. In a scratch copy with those draws taken
  in order into variables, both simulators give 0.9038. The design is not involved. Sign-off runs the bench in
  Verilator, the documents quote its figures, and the bench stays as frozen.
