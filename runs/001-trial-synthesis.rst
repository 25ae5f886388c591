001 Trial synthesis
===================

The first synthesis of the whole RTL at 16 pattern banks, slow corner, LVT, registers kept.

.. code-block:: text

   44635    19889.411 cells
   standard_cells_um2  8257.0      (after the scan swap)
   scan_growth_um2     1026.2
   macros_um2          12921.2

Decision. The plan sets PATTERN_BANKS within 12 to 16 to come nearest 50,000 cells after scan. At 16, the upper end, the
design has 44,635 cells, about 11% short, so PATTERN_BANKS stays 16. The outline follows from these areas at 50% (see the
specification, Sizes and margins).

Before the bank-state connection was made at the top, a first integration ran the workload at 0.9369 events a cycle but
lost pattern updates (bench runs ``test=conflict`` and ``test=random +seed=2``): the update pipes' write-buffer admission
read an unconnected buffer state, so a full buffer could overflow. With the connection made, the same runs pass and the
workload gives 0.9285, the admission stalls now taking their share.
