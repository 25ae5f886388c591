020 Baseline of the B0 revision
===============================

Every change of the B0 revision is measured against the signed-off 850 MHz layout with functional ECO 1,
``needlefish_eco1``, as release 1.5 built it (run 019, commit 1813edd, signoff 1.6d). Nothing was rebuilt for this
record. The figures come from that run's sign-off report and its ``power/instances.tsv``, and the hold buffers were
counted on its final database with ``scripts/hold_buffer_classes.tcl``.

Sign-off figures
----------------

=============================  ============
Figure                         needlefish_eco1
=============================  ============
``power_mw``                   111.641
``macro_power_mw``             92.340
``clock_power_mw``             5.083
``sequential_power_mw``        7.699
``combinational_power_mw``     6.518
``leakage_power_mw``           2.931
standard-cell power            19.300 (clock, sequential and combinational)
``cell_area_um2``              10,015.2
``placed_cells``               64,497
``setup_slack_ns``             +0.1407
``hold_slack_ns``              +0.0106
``ir_drop_pct``                1.64
=============================  ============

Power by kind of cell
---------------------

``power/instances.tsv`` grouped by ``scripts/power_groups.py``, which sorts each instance by its cell and name:

.. code-block:: text

   group              instances        mW
   pattern banks             16    38.760
   region memories            4    18.869
   filter memories            2     9.432
   clock gates              239     0.180
   clock tree              1991     4.917
   hold buffers           12307     0.770
   registers              14195     7.699
   other logic           146461     5.734
   total                 175215    86.361

The file holds each instance's Liberty figure without the ``power.macro_mw`` adder. Sign-off adds 1.58 mW to each of
the 16 banks (25.28 mW), which brings the total to ``power_mw``. Each bank's Liberty gives 2.42 mW, each of the six
128x64 memories 4.72 mW (4.716 to 4.720), the same for region and filter memories. Those six take 28.3 mW against the
specification's 17.0 mW, because their Liberty charges every edge of both clocks whether a port is accessed or not.

The registers are the largest share of standard-cell power. The update pipes' 2,376 flops take 3.01 mW of the 7.70 mW,
1.27 uW a flop, against 0.24 uW a flop for the banks' 3,936 flops, most of which sit behind clock gates.

Hold buffers by class
---------------------

.. code-block:: text

   hold_buffers 12307
   logic->register        strings    945 buffers   1226
   logic->scan            strings     27 buffers     73
   port->logic            strings     50 buffers    108
   register->logic        strings    202 buffers    295
   register->scan         strings   9112 buffers  10470
   logic->logic           strings      5 buffers      6
   logic->memory          strings    129 buffers    129

A class names what drives the first buffer of a string and what the last one feeds. The scan hops take 10,470 of the
12,307 buffers: release 1.1 stitched its chains by location and repaired at a 5 ps margin, and ECO 1's round on
extraction added 4,396 more. The functional classes (logic into a register input, a register into logic, and logic into
a memory pin) take 1,650.

Targets of the revision
-----------------------

=============================  ================  ==========
Figure                         needlefish_eco1   B0 limit
=============================  ================  ==========
``cell_area_um2``              10,015.2          9,700
``power_mw``                   111.6             106.0
standard-cell power            19.300            18.3
hold buffers                   12,307            4,400 (the project's own)
=============================  ================  ==========
