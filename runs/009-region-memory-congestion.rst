009 Global route at the region memories
=======================================

Every 1 GHz build of run 008, and the 850 MHz part on the new constraints, stopped at the global-route gate with one to
seventeen M6 edges over capacity, all over or beside the region memories. M6 is the only horizontal layer over a memory
(their obstructions cover M1 to M4). The release layout had been at 98% of what detailed routing can fill at the same
place (GRT-9011 in run 007's log), so any change of netlist or placement could tip it.

Each attempt below was one change with a reason, judged at global route (8 threads for the grade, 6 for the 850 MHz part,
which reproduced at 8). Edges are the gate's count, layer-edges in parentheses where the report gave more than one.

================================================================  ==========  ==========  ===============================================
Change                                                            1 GHz       850 MHz     Read from the report
================================================================  ==========  ==========  ===============================================
scan_en, counters, free count, event-port gates                   5 (13)      1           M6 over the south east memory, its east edge
cap of 45% in a 9 um strip east of the south memories             3 (17)                  M6 over that memory: worse, taken out
event ports' registers held in the west strip (half edge each)    1           3           M6 at the west memories' west edges
west strip capped at 30% to spread the ports                      1 (24)                  worse, taken out
M6 kept a 15% reserve instead of 25%                              1           7           no better: the overflow sat at macro edges
ports' private input logic held with them (4 levels)              1           1           ports' input muxes had sat in the memory gap
lane registers held in their channel, channel cap 60%             no route    no route    wire length 920k um against 684k, taken out
logic ahead of the memory pins held in the channel                2           10          worse, taken out
east memory's registers held in the channel                       300         362         the channel's pin edge overflowed, taken out
east region memories mirrored, pins east                          1           0           tightest area 93% at 850 MHz
port regions within 24 um of the middle of the edge               0           0           tightest area 95% at both grades
================================================================  ==========  ==========  ===============================================

The placement data that decided it: in every build the placer put all of the south east memory's lane logic (409
registers: queue, op, last entry and results) east of that memory, while its pins faced west into the channel, so about
100 address and data nets crossed it on M6 (route guides of the 1 GHz build). Holding that logic in the channel
instead overfilled the channel's pin edge. Mirroring the east memories lets each face the logic that the placer already
puts beside it. The channel then serves the west memory alone, at 20% density. The ports' input muxes had been placed in
the gap between the stacked memories and their registers in the strip, so the input data crossed the west memories' edge
twice. They now stand together beside the gap.

The last row also showed a fault of the gate. The route after the flow's last repair stored no congestion markers of its
own and rewrote those of the route before it into its report:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [WARNING GRT-1279] This global route stored no congestion markers. The 1 markers in category "Global route" are from
   an earlier global route; .../congestion_post_recover_power.rpt, this route's congestion report, holds those old markers.

The report hook now clears the markers, closes the route once more without a change, and counts the markers that this
leaves, which must equal the lines of the report it writes. The grade's route then has no overflow edge. Detailed routing
of both grades ended with no router marker.

The changed hook was seen to refuse a bad input: the 850 MHz part's tree-built layout of this commit, routed in a scratch
copy with every layer's capacity cut to a tenth (``set_global_routing_layer_adjustment M2-M7 0.9`` added to the prepare
hook), stopped at the gate:

.. code-block:: text

   [INFO FLW-1030] Global route: setup 204.4 ps, hold 4.3 ps, 58911 cells, SLVT 1.2%, 20000 overflow edges, setup ready: yes.
   flow: 20000 gcell edges over capacity

The router's own count was 232,748 edges (GRT-9010), so the markers stop at a round 20,000. The gate fails either way.

Not tried: moving a memory or widening the channel, which the frozen floorplan would not keep, and any change of the
power grid over the memories.
