Runs
====

One row a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty, in ps; hold is at the fast corner unless noted. Cells count every standard cell, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core utilization
   * - 001 trial synthesis
     - e71da15
     - synthesis
     - (estimate) met
     - 0
     - n/a
     - n/a
     - n/a
     - 44,635
     - n/a
   * - 002 first placement
     - e71da15
     - detailed placement
     - +144 (global placement +125)
     - 0
     - -14.7 (slow corner, ideal clock)
     - n/a
     - n/a
     - 49,172 with taps
     - 50.4% at floorplan

Each run has a short record beside this table, under its number and title.
