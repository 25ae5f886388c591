008 The 1 GHz grade: starting point and fixes by class
=====================================================

The release 1.0 layout (commit 4307357, rebuilt in this session, identical to run 007) was timed at SS on its extracted
parasitics with the 1,000 ps clock (``CLOCK_PERIOD_PS=1000 make analysis-setup``, func mode, 5% OCV, 35 ps uncertainty).
It misses on 101 endpoints by up to 46.3 ps:

.. code-block:: text

   setup_wns_ps -46.3
   endpoints_under_0_ps 101
   1 -46.3 configuration register_to_register u_config.increment_q[2][0]$_SDFF_PP0_/QN u_config.gen_counter[2].count[31]$_DFF_P_/D
   2 -44.6 update_pipes register_to_register u_update.gen_stage[5].pair_q[86]$_DFF_P_/QN u_update.result_data_q[1][52]$_DFF_P_/D
   4 -43.3 walkers gate_enable u_crossbar.gen_return[2].data_q[41]$_DFF_P_/QN u_walker0.gen_context[2].u_context_gate.u_cell/ENA

The specification's 1 GHz section gives the table by unit and cause. The counter path is a ripple carry of 24 AND2, OR2 and
OR3 stages behind one full adder. The update path spends 280 ps in the ten-way forwarding select and two adjusts in series for a same-key
pair. The walker gate paths run through the offset sum and the stop test into a clock gate whose clock arrives 146 ps
before the launching register's.

Then the grade's own flow was run with the present RTL, the netlist synthesized for 1,000 ps. Each fix below was judged at
placement and global route before the next (flow mode, estimated wires, 8 threads):

============================================================  ==============  ===================================================
Step                                                          Global route    Worst endpoint
============================================================  ==============  ===================================================
present RTL, synthesis at 1,000 ps                            +14.5 ps        ``gen_bank[8].u_bank.u_gate_request`` SE, from ``scan_en``
flow mode times ``scan_en`` from the edge                     +38.7 ps        event-port and request-queue inputs
counters and free count restructured                          +21.3 ps        ``u_port1.u_second_gate`` ENA from ``ev0_valid``
event-port gate enables without the push                      +73.6 ps        ``u_port0.head[48]`` from ``ev0_data``
port regions, mirrored region memories (run 009)              +72.7 ps        ``u_port0.head[48]`` from ``ev0_data``
============================================================  ==============  ===================================================

The third row also carried a density cap east of the south region memories, tried against congestion and taken out
again, which moved the ports' placement; its worst path was an input gate with a hold buffer on the input. At the first
placement with the present RTL, the grade's netlist had a single endpoint under zero with ideal clocks (``u_queue.free_q[5]``
from ``req_ready``, -10 ps) and the counters, walkers and update loop were not among the endpoints within 50 ps: synthesis
at 1,000 ps had built the offset sums for speed, and the counter restructure was not needed by the grade's own netlist
at that point. It is kept because it makes the counters independent of how synthesis builds a 32-bit sum.

After the ECO round, the grade's layout timed the same way (``make GRADE=1g analysis-setup SETUP_WINDOW=120``) has no
endpoint under +75 ps:

=====================  ==========================  ===============  ===============
Unit                   Cause                       Release, 1 ns    1 GHz grade
=====================  ==========================  ===============  ===============
configuration          register to register        -46.3 ps         over +120 ps
update pipes           register to register        -44.6 ps         +102.3 ps
walkers                clock-gate enable           -43.3 ps         +105.0 ps
update pipes           clock-gate enable           -30.8 ps         +102.9 ps
request queue          from ``req_ready``          -30.2 ps         +112.8 ps
walkers                register to register        -21.7 ps         +91.0 ps
event ports            clock-gate enable, input    -18.0 ps         over +120 ps
event ports            from input                  -11.1 ps         +75.8 ps
filter                 clock-gate enable           -2.3 ps          over +120 ps
=====================  ==========================  ===============  ===============

Useful skew was not tried: no class needs it, and the event-port inputs, now the worst, count from the mean register
clock, which skew would not move. The grade uses 0.8% SLVT cells, all from repair's own swaps. Not run at this stage: the
sign-off command (run 010).
