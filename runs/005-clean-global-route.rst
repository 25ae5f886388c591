005 Global route without overflow, and hold held on extraction
==============================================================

Development runs from empty build folders at 8 threads, judged with ``signoff run signoff/needlefish.toml -D
layout=FOLDER``. They decided three changes: the global-route gate at zero (commit 4162cf4), the placement density caps
(3a142b6) and the ECO round's repair to the flow's margins on extracted parasitics (9aa09c4). The outline is fixed in the
floorplan settings from 6a75c27 on, and every layout here has the frozen die and core.

Outline
-------

From commit 6a75c27 the floorplan takes the frozen die and core from its settings. The first synthesis fills 50.44% of
the core, under the stop at 52%. With the stop lowered to 50% for one run (``make flow-floorplan
FLOORPLAN_UTILIZATION_MAX=50`` in a scratch folder), the floorplan refuses the same netlist:

.. code-block:: text

   [INFO FLW-0900] Core 259.200 x 162.000 um at 50.44% (cells 8257.0 um2 after scan, macros 12921.2 um2)
   [ERROR FLW-0902] The netlist needs 50.44% of the frozen core, over the 50.00% it may start at: remove cells or plan a new outline.

The floorplan check refuses the placed DEF with its die one row taller (``make check-outline-bad``, in CI):

.. code-block:: text

   FAIL  outline/die: die 0.000 0.000 263.520 166.590
   FAIL  bands/height: every band spans the die height
   check_floorplan: 2 failed

Global route
------------

Run 004's placement was rebuilt with the new gate and nothing else changed (59,909 cells, as in run 004). The gate now
reads this run's own summary and stops the flow:

.. code-block:: text

   overflow_edges 9
   flow: 9 gcell edges over capacity
   make: *** [flow/flow.mk:175: .../stamps/grt.done] Error 1

All nine edges are horizontal and one or two tracks over capacity. Six lie at the north edge of the central band between x
= 123.7 and 158.5 um (y 114.0 to 118.6), two at the south edge at x = 128.8 um (y 51.9 to 55.9), and one beside the region
memories at (29.6, 65.0). They sit in front of the banks beside the row return muxes and at the channel mouths next to
them. The read-data buses from every bank run along the band's edges to their row mux and meet the channels' own traffic
at the mouths, and the placer had packed those strips to 70% and more.

Global placement now caps the density at 45% over 9 um of the band edge at each mouth and between the two middle mouths
of a row, at 40% in each region lane's channel (widened from 10.8 to 19.44 um, so that the R0 memories' buses spread before
they cross on M6), and at 10% east of the filter memories. PLACE_DENSITY went from 0.62 to 0.58. From an empty build
folder the same gate then passes:

.. code-block:: text

   setup_wns_ps 118.8
   hold_wns_ps 6.9
   cells 61403
   utilization_pct 54.7
   route_ready yes
   overflow_edges 0

Detailed routing ended with no marker. The congestion maps of the viewer's own route of each placement, before
(``005-congestion-before.png``) and after (``005-congestion-after.png``), were drawn by ``flow/congestion_picture.tcl`` in
the global-route stage and are committed beside this record. The hot strips at the band's north and south edges are gone.

Hold
----

Sign-off read +3.2 ps of hold at FF on the clean placement, through ``ev0_data[31]`` into ``u_port0.second[31]``.
``make analysis-hold`` listed the 20 worst endpoints at FF on the routed layout, with one worst path each:

====================  ============  =================  ==========
Class                 In worst 20   Endpoints < 10 ps  Worst (ps)
====================  ============  =================  ==========
memory to memory      0             0                  none
register to memory    0             0                  10.2
memory to register    0             0                  none
scan (``SI``)         18            637                6.1
input at 0 delay      2             4                  4.6
register to register  0             0                  10.1
====================  ============  =================  ==========

Func and shift give the same list, because the ``SI`` checks stay active with ``scan_en`` at 0 and the inputs' minimum
delays are 0 in both modes. Our timing reads the worst endpoint 1.4 ps above sign-off, which extracts its own parasitics.
The memory clock lead is not the cause: the worst memory pin keeps 10.2 ps.

The two large classes are paths with no logic, whose hold rests on the buffers that repair adds. The last repair of the
flow ran on global-route estimates with HOLD_SLACK_MARGIN (5 ps), and the ECO round, the only step on extracted
parasitics, repaired hold only where it failed. Timed again on the estimates, the scan endpoints read -1.9 to +4.4 ps
above their extracted figure and the inputs +4.5 to +7.6 ps, so the margin did not survive extraction
(``u_port0.second[31]/D``: 9.7 ps estimated, 4.6 ps extracted).

The ECO round now repairs wherever setup or hold is under the flow's margin on extracted parasitics. On this layout it
started at +4.8 ps, added 2,301 hold buffers and resized 1,624 cells (+0.5% of cell area), and routed the 6,985 touched
nets again with no marker. The repair lifted the endpoints near the margin as well as the one under it, hence the count.
Sign-off then read +8.7 ps at FF, on a scan hop in the region reorder buffers. We keep the 5 ps margin in the block
because flat timing at the top has read hold inside a block 4 to 6 ps worse than the block alone, and no new limit is set.

Figures
-------

==================================  ===============  ===============  ===============
Figure                              Run 004          Clean placement  With the ECO
==================================  ===============  ===============  ===============
setup slack, func SS (sign-off)     +138.5 ps        +138.7 ps        +138.3 ps
hold slack, FF (sign-off)           +3.7 ps          +3.2 ps          +8.7 ps
TNS, setup and hold                 0                0                0
global-route overflow edges         9                0                0
router markers                      0                0                0
placed cells                        59,909           61,403           63,704
utilization                         54.2%            54.7%            54.9%
VSS and VDD drop (sign-off)         1.79%, 0.83%     1.65%, 0.77%     1.65%, 0.77%
power in the workload               111.0 mW         111.5 mW         111.5 mW
==================================  ===============  ===============  ===============

Both layouts passed every sign-off check but ``record``, whose wire length moved 6% from run 004's (5.52e+05 and
5.54e+05 against 5.21e+05 um) and, with the ECO, the cell area 3% (9,937 against 9,636 um2):

.. code-block:: text

   fail cell_area_um2: 9937.5, recorded as 9636.1 (within 193)
   fail wire_length_um: 5.5352e+05, recorded as 5.2144e+05 (within 1.04e+04)
   SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures were recorded again from the layout with the ECO (``--record``), and run 006 rebuilds it from a fresh clone.
Each sign-off run took 21 to 29 minutes at -j 6 to 8.
