014 Compact derivative: floorplan, hold margin and spares
=========================================================

Development runs of the compact derivative (``make GRADE=compact``) on the die of 240.192 x 151.74 um, each from an
empty build folder, judged at global route by the flow's own gate (no gcell edge over capacity, setup within 25 ps of
met) and by ``GRT-9011`` (the tightest area against what detailed routing can fill). The variants were set on make's
command line over ``flow/compact.mk`` (``REGION_CHANNEL_WIDTH``, ``REGION_ORIENTATIONS``, ``FILTER_CHANNEL_WIDTH``,
``PORT_REGION_OFFSET``, ``SCAN_ORDER_BY_LEAF``, ``HOLD_SLACK_MARGIN``, ``GRT_LAYER_ADJUSTMENTS``). Threads were 3 to 8;
a variant rebuilt at 3 threads gave the same figures as at 7 and 8. Every run here has 16 banks, the 1.2 netlist and
spares.

First builds
------------

The first build stopped at global route with no access point for any pin of the north bank row, whose origin lay off the
0.048 um M4 grid at this core height; the row now comes down to the grid. The next one showed the memories clocked
370 ps ahead of the registers: the spare flops, whose clock is tied, had no arrival and made the registers' mean latency
``-inf`` in the memory clock feed (``register_latency_ps -inf`` in ``cts_memory_clocks.txt``), so every memory hung on
the clock root. The feed now takes the mean over registers that the tree reaches. With that, a 20 ps hold margin still
took 21,475 hold buffers (the repair's limit of 11,973 after the tree, then 9,502 at global route) and global route left
9 edges over.

Hold buffers by class after the tree (``scripts/hold_buffer_classes.tcl`` on ``4_cts.odb``):

.. code-block:: text

   hold_buffers 11973
   register->scan         strings   3929 buffers   7961
   register->logic        strings   1589 buffers   3485
   port->logic            strings     94 buffers    381

Of the 14,195 scan hops 81% joined flops on different clock leaves, and the buffered hops were 5,624 across leaves and
152 on one leaf. Each chain now visits its flops one leaf at a time once the tree stands (``flow/scan_reorder.tcl``).

Floorplans at global route
--------------------------

=====  ===========================================================  =========  ============  ========  ========
Run    Floorplan and settings                                       Overflow   Hold buffers  Setup     Cells
=====  ===========================================================  =========  ============  ========  ========
F0     region channels 25.92 um, every region memory facing a       20 edges   16,345        +165.9    69,843
       channel, no leaf order, hold margin 15 ps
F1     F0 with the leaf order                                       23 edges   5,501         +95.5     58,992
F2     F1 with region memory 3 facing east                          56 edges   6,430         +139.0    60,409
F3     F1 with region channels of 21.6 um                           1 edge     4,846         +142.0    58,264
F3r    F3 with M6 kept at a 15% reserve                             0          4,751         +142.7    58,168
V1     F3 with the event ports 18.8 um off the middle               2 edges    (a)           +137.5    59,036
V2     V1 with region memory 0 facing the west strip                1 edge     (a)           +177.0    59,526
V3     V2 with a filter channel of 23.76 um                         1 edge     (a)           +148.3    58,816
V4     V2 with a filter channel of 28.08 um                         0          5,348         +175.6    59,166
V4b    V4 rebuilt with the scan reorder's port fix                  1 edge     5,352         +202.8    59,156
W1     V4 with region channels of 17.28 and 25.92 um                1 edge     5,037         +205.0    58,982
W2     W1 with a filter channel of 30.24 um                         1 edge     (a)           +158.8    57,657
W3     V4 with region channels of 19.44 and 23.76 um                1 edge     (a)           +185.4    59,112
Final  W1 with M6 kept at a 15% reserve                             0          4,838         +191.7    58,810
=====  ===========================================================  =========  ============  ========  ========

Hold buffers count both repairs of the flow (after the tree and at global route); setup is the flow's estimate at global
route in ps at SS. (a) Not read. V1 onward carry the final spare mix and islands. W1 and the final build traced
14,003 of the 14,179 hops at first: repair had put a clock inverter (``CKINVDCx14``) on one chain, which the reorder's
walk did not follow, so 176 flops kept their old links. The walk now follows clock inverters, and the reorder stops
unless it reaches every scan flop; the final build is the one with the fix. At a 15 ps margin without the leaf order the
repair reached its limit after the tree; at 8, 12 and 16 ps it took 11,945, 14,247 and 17,403 in all.

Every overflow edge of F1 and F2 lay over region memory 3 (x 87.7 to 96.1 um, y 50 to 99 um), most of them with a
capacity of 6 tracks, and all of them had free tracks (GRT-9010):

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:6 usage:7 congestion:1
     bbox = (95.1900, 60.9900) - (95.7600, 61.5600) on Layer -

It is the lanes' east-bound traffic crossing the memory on M6 (the only horizontal layer over it), beside the west bank
pairs' read-data buses in the corridors. Narrowing both region channels moved memory 3 8.6 um west and left one edge, at
filter memory 1's pin edge (x 218.9 um). F3r closed the route by keeping a 15% reserve on M6 instead of 25% and was built
to GDS and judged by sign-off, which failed it on ``electrical`` (below). The review of the floorplan then found region
memory 0 facing east with 229 of its lane's cells west of it, and the event ports held over the row's height, where the
west strip has the fewest rows. V1 to V4 took those up at the platform's reserve; V4 has no overflow and its tightest area
is 101%, in the east strip beside bank 7:

.. code-block:: text

   [INFO GRT-9011] Tightest area (232.6, 111.7) (234.8, 114.0) um: 101% of what detailed routing can fill; 0.0% of the die is above 100%.

With region memory 0 facing the strip the first channel held one lane and the second two, so W1 split their widths,
which raised setup and lowered the tightest area to 98%. But V4 rebuilt with a few buffers fewer, W1, W2 and W3 each left
one edge one track over, at a memory pin edge or a channel mouth, each with free tracks. The route sits at the edge of the
platform's 25% reserve, so the final build keeps W1's floorplan with M6, the only horizontal layer over the memory row,
at a 15% reserve. It has no overflow, and detailed routing ended with no marker.

The congestion maps are the viewer's own route of each placement with the flow's layers and reserves:
``014-congestion-first.png`` (F1) and ``014-congestion-final.png`` (final). The layout pictures are
``014-layout-first.png`` (F1, placed) and ``014-layout-final.png`` (final, routed, with the M7 bands).

Scan port buffers
-----------------

F3r's sign-off failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[12], scan_out[15], scan_out[5]

The leaf order had moved each ``scan_out`` port straight onto the new last flop, past the port buffer. It then moved the
buffer's input instead, and started behind the ``scan_in`` port's buffer. The next sign-off run (V4) failed equivalence
on two registers:

.. code-block:: text

   fail registers: 2 of 14195 registers' next states differ from the synthesised netlist: u_crossbar.gen_row[0].gen_requester[0].data_q[56], u_port0.head[40]

The walk back from the port had passed an inverter whose output was also a functional net (the old last flop's Q), and
moving that inverter's input fed the functional loads from the new last flop. The walk now stops at the first net with
any other load, and moves the farthest input with an even number of inverters ahead of the port, so no functional net
is touched and the chain keeps its polarity. The floorplan check gained ``scan/port_buffers``: each scan port's net holds
the port and one buffer or inverter pin. It refused F3r's layout (11 ports), and ``make GRADE=compact
check-port-buffers-bad``, which moves ``scan_out[0]`` onto the net behind its buffer, is refused on every final layout:

.. code-block:: text

   FAIL  scan/port_buffers: 1 scan ports without their own buffer (scan_out[0] at _075204_)

Last round on extraction
------------------------

V4b's layout read 8.7 ps of FF hold on extraction at one endpoint, a scan hop from ``gen_bank[7].u_bank.read_data_q[58]``
to ``gen_bank[6].u_bank.request_data_q[59]`` whose clocks arrive 32 ps apart, and 13.4 ps at the next. The repair command
at a 12 ps margin added 938 buffers for it, so the round now buffers only the endpoints under the margin:

.. code-block:: text

   [INFO FLW-1054] ECO: hold buffer ahead of gen_bank[6].u_bank.request_data_q[59]$_DFFE_PP_/SI (8.7 ps).
   [INFO FLW-1050] ECO: 1 new or resized cells, 0 moved, 2 nets to route again.

With more than ``ECO_HOLD_TARGETED`` (20) such endpoints the round stops. Run on a copy of the final layout with a 14 ps
margin and a limit of one, it stopped:

.. code-block:: text

   [INFO FLW-1051] ECO: 0 slew and load violations, setup short: 0, hold short: 1.
   [ERROR FLW-1053] ECO: 5 endpoints under the hold margin, over the 1 that the round mends one by one.

On the final layout extraction read 13.0 ps, and the round changed nothing.

Sign-off
--------

The final layout was judged with ``signoff run signoff/needlefish_compact.toml --record -j 8``, which wrote the
configuration's rows of ``runs/signoff.csv``:

.. code-block:: text

   PASS  goals        6 of 6 items passed
   SIGNOFF PASS needlefish_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the event rates (0.9032 on each port), lookup (5), walker wait (8), die area (36,446.7 um2) and hold
(+12.4 ps). The design's bench catches 26 of 30 mutants and 19 of 20 in control logic, the survivors those of the ECO
configurations. The own checks passed on the same layout: clock (skew 23.4 ps and slew 53.1 ps at TT, 48 spare flops left
out), bands, Vt mix, the four-state reset run, the scan shift through all 16 chains, the filter's hit flag proof, and the
floorplan check on the final DEF (scan chains of 887 and 888 flops, port buffers, 24 islands, every spare input tied).

Setup on the smaller outline
----------------------------

The 850 MHz ECO's worst path ran from the update pipe's ``pair_q`` into the enable of ``u_update.u_gate_head``
(+140.7 ps), and the crossbar's paths cross the widest part of the band. On the final layout, with its extracted
parasitics at SS (``make GRADE=compact analysis-setup SETUP_WINDOW=240``), neither class comes within 240 ps; every
endpoint under that window is listed here:

.. code-block:: text

   unit cause endpoints worst_ps worst_endpoint
   event_ports from_input 5 216.5 u_port0.ev_ready$_SDFF_PP0_/D
   region_tracker gate_enable 1 236.2 u_region.gen_reorder[6].u_word_gate.u_cell/ENA
   region_tracker to_memory 2 236.9 u_region.gen_macro[3].u_memory.u_macro/wdata_in[40]
   request_queue from_input 2 219.8 u_queue.read_pointer_q[4]$_DFF_P_/D
   request_queue gate_from_input 1 210.0 u_queue.u_port_gate.u_cell/ENA
   update_pipes gate_enable 1 210.8 u_update.gen_stage[0].u_gate.u_cell/ENA
   update_pipes register_to_register 17 206.5 u_update.result_data_q[1][41]$_DFF_P_/D
   walkers gate_enable 8 221.5 u_walker0.gen_context[3].u_context_gate.u_cell/ENA
   walkers register_to_register 3 216.9 u_walker0.lookup_context_q[1]$_DFF_P_/D

The worst is the update pipes' adjust loop into ``result_data_q`` (+206.5 ps here); sign-off's worst is +211.0 ps.

Figures of the final layout
---------------------------

===================================  =====================  =====================
Figure                               Flow                   Sign-off
===================================  =====================  =====================
setup slack, func SS                 +206.5 ps              +211.0 ps
setup slack, shift SS                (not read)             +4.50 ns
hold slack, FF, both modes           +13.0 ps               +12.4 ps
cells                                58,810                 58,810
hold buffers                         4,838 and 0            (none)
spares                               648 and 24 ties        (none)
utilization                          65.12% (own script)    65.65%
IR drop, VSS and VDD                 (not read)             1.72% and 0.72% (estimate)
power in the workload                (not read)             112.2 mW (estimate)
router markers                       0                      0
===================================  =====================  =====================

Not run: a trial metal-only ECO from the spares, a top with the derivative's views, and the memories' own layouts, which
are abstracts.
