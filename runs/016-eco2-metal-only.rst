016 Functional ECO 2, metal-only on the compact derivative
==========================================================

Functional ECO 2 adds CONTROL bit 1, ``UPDATE_FIRST``, which turns functional ECO 1's walker stalls off. It was made on
the compact derivative's signed-off layout (the eco variant of ``build/needlefish_compact``, the same final DEF as run
015) from the derivative's spare cells and its metal alone, with ``make GRADE=compact eco2-layout`` at 8 threads, and
judged by ``needlefish_compact_eco2``. The patched RTL was synthesized with the derivative's script and settings
(``eco2-synth``, 45,995 cells).

Finding the change in the netlist
---------------------------------

Simulating the layout's netlist against the synthesis of the patched RTL on the same random states (4,096 patterns,
the new register drawn at random) left 198 endpoints of the update pipes different, with 16 scan outputs that only the
layout drives. No single net of the update pipes' stall cone, forced to 0 while the bit is 1, mended them all: the best
single net mended 22. The synthesis of the patched RTL put the bit into two gates, one for each slot's walker turn, and
the layout's netlist had two nets with the same functions with the bit at 0 (``_023333_`` and ``_023379_``, one load
each, both into the AO221 ``_054911_`` that ORs them into the stall). Forcing both mends all 198. The configuration
unit's nets came from ENABLE's next-state logic, which already forms (CONTROL write or reset), its complement, the
write flag and its complement, and the address decode.

Attempts
--------

Each attempt rebuilt the stage from the signed-off database and took 33 s. Setup and hold are the final report's, on
extraction, at SS and FF.

=======  =========================================================  ==============  ===========  =====  ========  =======
Attempt  Change                                                     Router markers  Layers       Moved  Setup     Hold
=======  =========================================================  ==============  ===========  =====  ========  =======
1        every touched net routed anew on any layer; each gate at   12, 0           M1 to M7     5      +149.7    +13.0
         the spare nearest to all its connections
2        the register's complement left out of the gates' places,   17, 1, 1, 0     M1 to M7     5      +192.0    +13.0
         so the stall gates move to island 20; new wires on M2
         to M6
3        a net that only gained pins keeps its wire and is          9, 1, 0         M1 to M7     6      +192.6    +13.0
         extended
4        the layer range only on nets routed anew                   6, 0            M1 to M7     1      +191.7    +13.0
5        the layer range also on extended nets whose wire stays     9, 1, 0         M1 to M6     6      +192.6    +13.0
         within M2 to M6
=======  =========================================================  ==============  ===========  =====  ========  =======

Router markers are the violation counts of the detailed router's iterations. Moved counts the held nets whose wiring
changed although their pins did not. In attempt 1 the centre of each stall gate's connections included the register in
island 22, 70 um east, which pulled both stall gates into island 21, 30 um from the stall logic, and the stall's class
lost 61 ps. In attempts 2 and 3 the layer range of M2 to M6 made the router take ``net907``, which has M7 wire and only
gained a pin, up anew, so its M7 wire and V6 cuts changed. In attempt 4 the settings clock net, extended without a
layer range, took a new M7 segment of 14 um. Attempt 5 is the stage as committed: M7, V6 and every layer above are
unchanged, and the router moved 6 held nets a little to make way (``_021035_``, ``_031510_``, ``_032093_``,
``net1728``, ``net1795``, ``net5454``; a jog or a via each, their pins unchanged).

.. code-block:: text

   [INFO FLW-1204] ECO 2: update_first is spare_22_flop_1, 27.8 um from u_config.enable_q$_DFFE_PP_.
   [INFO FLW-1204] ECO 2: walker_turn_0 is spare_20_ao22_1, 23.4 um from the centre of its connections.
   [INFO FLW-1204] ECO 2: walker_turn_1 is spare_20_ao22_0, 25.1 um from the centre of its connections.
   [INFO FLW-1209] ECO 2: spare_22_flop_1 joins scan_in[11] ahead of u_update.gen_stage\[4\].pair_q\[64\]$_DFF_P_, 1.1 um away.
   [INFO FLW-1211] ECO 2: 7 spares used, 22 nets to route again, 9 of them extended, 1 with wire above M6 (net907).
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1040] Final: setup 192.6 ps (TNS 0.0), hold 13.0 ps (TNS 0.0), 58810 cells.

Global route had no overflow in any attempt, and detailed routing ended with no marker in each. The near-full die
took the 22 nets with few iterations, because each new wire runs 25 um or less from its gate to the logic it joins,
except the register's complement, which crosses 78 um of the band from island 22 to island 20.

Worst paths
-----------

The stall gates join the update pipes' enable cone. By class, from ``make analysis-setup`` on the final layout of each
(flow's timing at SS on the final extraction):

==========================================  =======================================================  ========  ========
Class                                       Worst endpoint                                           Before    After
==========================================  =======================================================  ========  ========
update pipes, clock-gate enable             ``u_update.gen_stage[0].u_gate.u_cell/ENA``              +210.8    +192.6
update pipes, register to register          ``u_update.result_data_q[1][41]``                        +206.5    +206.4
event ports, from an input                  ``u_port0.ev_ready``                                     +216.5    +215.5
request queue, from an input                ``u_queue.read_pointer_q[4]``                            +219.8    +218.7
pattern banks, clock-gate enable            ``gen_bank[7].u_bank.gen_buffer[0].u_gate.u_cell/ENA``   +249.7    +249.6
==========================================  =======================================================  ========  ========

The stall class lost 18.2 ps through the AO22 in island 20 and its 25 um detour; every other class moved by 1 ps or
less. Sign-off's five worst paths at SS with its derates, before (run 015) and after:

.. code-block:: text

   before  +211.0  req_ready -> u_queue.u_port_gate.u_cell
           +218.8  ev0_valid -> u_port0.ev_ready
           +219.3  u_update.gen_stage[5].pair_q[87] -> u_update.result_data_q[1][41]
   after   +213.4  req_ready -> u_queue.u_port_gate.u_cell
           +219.2  u_update.gen_stage[5].pair_q[87] -> u_update.result_data_q[1][41]
           +221.2  ev0_valid -> u_port0.ev_ready
           +221.2  u_update.head_q[84] -> spare_20_ao22_1 -> u_update.gen_stage[0].u_gate.u_cell/ENA

The new paths are timed as ordinary single-cycle paths, and the configuration has no exception for them.

Pictures
--------

.. image:: 016-eco2-layout.png

The whole die, with the 22 routed nets in yellow and the used spares in pink (``make GRADE=compact eco2-picture``).
The register's complement runs west along the band from island 22 to island 20 beside the stall logic.

.. image:: 016-eco2-window.png

The window around the change, 120 x 34 um, with the other wires hidden.

Checks and sign-off
-------------------

The own checks on the ECO's layout (``make GRADE=compact eco2-checks``) passed: the clock tree with the new sink (skew
23.4 ps, slew 53.1 ps at TT, 47 spare flops left out), the M7 bands, the Vt mix, the floorplan and scan check on the
final DEF (14,196 scan flops, chains of 887 and 888, every unused spare input tied), the four-state reset run on the
patched copy, the scan shift through all 16 chains (chain 11 now 888 flops, no longer inverting), and the filter's hit
flag proof. ``eco2-handoff`` wrote the views and held the abstract to the derivative's, pin for pin and band for band.

The first sign-off run on this layout failed on the bench: ECO 1's ``test=config`` writes 0xFFFE and 0xFFFF to CONTROL
and expected the old answers, and the same run failed coverage, mutants and gatesim, which run the bench. The bench
patch now adds a line to the bench's access check that takes CONTROL bit 1 from the written data or the reference
model's copy, and a write of 0x0001 ahead of the reads that expect 0x1.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 725 s
           fail run/test=config: BENCH FAIL, after: ERROR cycle 451 (531258): write 0000: seen 00000002 error 0, expected 00000000 error 0
   FAIL  rtl          5 of 6 items passed, 1475 s
           fail registers: 2 of 14148 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, rtl, record

The second run, with ``--record``, passed every item but rtl, which ``signoff/pending`` now lists with a 'tool:' reason:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 476 s
   OPEN  rtl          5 of 6 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 1445 s
   PASS  mutants      2 of 2 items passed, 1602 s
   SIGNOFF OPEN needlefish_compact_eco2 (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=28 setup_slack_ns=0.213394 hold_slack_ns=0.012407
   ir_drop_pct=1.716 power_mw=112.2 mutants_percent=86.7 control_mutants_percent=95.0

The model's counterexamples then joined ``test=update_first`` as cases (specification, Model checking of the bit), and
the bench's figures were recorded again with the items that run the bench (``--only lock,design,bench,coverage,
mutants,gatesim --record``); the after-clear wait rose from 7 to 8.

Not run: DRC of the whole die (80 of 400 windows), a device-level LVS, and a top with the ECO's views. The register-by-
register item stays open on the ECO's netlist.
