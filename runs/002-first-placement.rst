002 First placement
===================

Synthesis, floorplan, grid, scan swap and stitch, global and detailed placement of commit e71da15, eight threads, about
50 seconds. Ideal clocks, so hold is not yet meaningful.

.. code-block:: text

   core_um             259.200 x 162.000
   die_um              263.520 x 166.320
   utilization_pct     50.44
   worst slack max 124.9      (global placement)
   worst slack max 144.2      (detailed placement)
   worst slack min -14.7
   tns max 0.0

The worst path runs from ``ev0_valid`` through the pair push to ``u_port0.ev_ready``: 590 ps of input budget, then an
input buffer, the count update and the ready register. It meets with 144 ps.

Equivalence of the placed netlist with the RTL passed (22 macros compared at their pins, ``scan_en`` held at 0), and the
early sign-off run passed lock, taps, exceptions, constrained endpoints and the SDC checks in both modes (60,302 endpoints).
The floorplan check passed every item. The pair channels were at 21 to 26% density.

What was not run: the clock tree, routing and the full sign-off.
