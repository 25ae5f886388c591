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
   * - 003 first routed layout, full sign-off
     - dec810e
     - GDS, ECO, sign-off
     - +137.8 (sign-off, func SS)
     - 0
     - +5.8 (sign-off, FF)
     - 3 edges
     - 0 (81,925 stock markers)
     - 61,856
     - 54.6%
   * - 004 wider chip grid straps, final sign-off
     - 7333a3c
     - GDS, ECO, sign-off
     - +138.5 (sign-off, func SS)
     - 0
     - +3.7 (sign-off, FF)
     - 9 edges
     - 0 (121,736 stock markers)
     - 59,909
     - 54.2%
   * - 005 density caps, ECO repair to the margins (development)
     - 9aa09c4
     - GDS, ECO, sign-off
     - +138.3 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF; +3.2 before the ECO change)
     - 0 edges
     - 0 (114,313 stock markers)
     - 63,704
     - 54.9%
   * - 006 fresh clone, make signoff
     - c11d8bc
     - GDS, ECO, views, own checks, sign-off
     - +138.3 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0 edges
     - 0 (114,313 stock markers)
     - 63,704
     - 54.9%
   * - 007 release 1.0, make release
     - 2813ccf
     - GDS, ECO, views, own checks, sign-off with release bars
     - +138.3 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF)
     - 0 edges
     - 0 (114,313 stock markers)
     - 63,704
     - 54.9%

   * - 008 1 GHz grade, starting point and fixes by class (development)
     - 7c2d33f to 88a165f
     - global route, both grades
     - -46.3 (release layout at 1,000 ps, func SS); +14.5 to +73.6 (global route, 1 GHz)
     - 0 at global route
     - +7.0 to +7.6 (global route, estimate)
     - 1 to 5 edges
     - n/a
     - 58,487 to 61,436
     - 54.1 to 54.7%
   * - 009 region memory congestion (development)
     - 8542bd3
     - global route, both grades
     - +72.7 (1 GHz), +215.2 (850 MHz), global route
     - 0
     - +7.0 (global route, estimate)
     - 0 edges (1 to 362 in the trials)
     - n/a
     - 61,114 and 58,937
     - 54.7% and 54.3%
   * - 010 both grades, sign-off on the changed RTL and floorplan
     - 9c84e9a (layout)
     - GDS, ECO, views, own checks, sign-off
     - +77.8 (1 GHz), +222.9 (850 MHz), sign-off func SS
     - 0
     - +5.9 (1 GHz), +5.5 (850 MHz), sign-off FF
     - 0 edges
     - 0 (stock markers only)
     - 61,114 and 58,937
     - 54.7% and 54.3%

   * - 011 release 1.1, make release
     - 48769ee
     - GDS, ECO, views, own checks, sign-off with release bars, both grades
     - +77.8 (1 GHz), +222.9 (850 MHz), sign-off func SS
     - 0
     - +5.9 (1 GHz), +5.5 (850 MHz), sign-off FF
     - 0 edges
     - 0 (stock markers only)
     - 61,114 and 58,937
     - 54.7% and 54.3%
   * - 012 functional ECO 1 on both grades' release 1.1 layouts
     - b679b8e
     - ECO edit and repair rounds, views, own checks, sign-off (850 MHz without and 1 GHz with --record)
     - +62.1 (1 GHz), +140.7 (850 MHz), sign-off func SS
     - 0
     - +11.3 (1 GHz), +10.6 (850 MHz), sign-off FF
     - incremental: none left over capacity (850 MHz edit round: 2 edges over the adjusted capacity, with free tracks)
     - 0 (stock markers only)
     - 66,616 and 64,497
     - 55.6% and 55.1%
   * - 013 release 1.2, make release
     - 2ae2a07
     - all four layouts: GDS, views, own checks, sign-off with release bars (both ECOs pass; both release 1.1
       configurations fail the item listed as a fault of the command)
     - +62.1 and +140.7 (ECOs), +77.8 and +222.9 (1.1), sign-off func SS
     - 0
     - +11.3 and +10.6 (ECOs), +5.9 and +5.5 (1.1), sign-off FF
     - 0 edges (1.1); ECOs as run 012
     - 0 (stock markers only)
     - 66,616, 64,497, 61,114 and 58,937
     - 55.6%, 55.1%, 54.7% and 54.3%
   * - 014 compact derivative: floorplans, hold margin, spares
     - 66465a6
     - 14 floorplans to global route, three of them to GDS; the final one signed off (PASS, ``--record``)
     - +211.0, sign-off func SS
     - 0
     - +12.4, sign-off FF
     - 1 to 56 edges in the variants; 0 in the final one (M6 at a 15% reserve)
     - 0 (stock markers only)
     - 58,810
     - 61.5% at floorplan, 65.6% final
   * - 015 release 1.3, make release
     - 7ea3edf
     - all five layouts: GDS, views, own checks, sign-off with release bars (compact and both ECOs pass; both release
       1.1 configurations fail the item listed as a fault of the command)
     - +211.0 (compact), +62.1 and +140.7 (ECOs), +77.8 and +222.9 (1.1), sign-off func SS
     - 0
     - +12.4 (compact), +11.3 and +10.6 (ECOs), +5.9 and +5.5 (1.1), sign-off FF
     - 0 edges (compact, 1.1); ECOs as run 012
     - 0 (stock markers only)
     - 58,810, 66,616, 64,497, 61,114 and 58,937
     - 65.6%, 55.6%, 55.1%, 54.7% and 54.3%
   * - 016 functional ECO 2, metal-only on the compact derivative
     - 17460f3
     - five route attempts of the spare patch; the last signed off (OPEN: the rtl item listed as a fault of the command,
       ``--record``)
     - +213.4, sign-off func SS
     - 0
     - +12.4, sign-off FF
     - 0 (incremental global route, no congestion allowed)
     - 0 (stock markers only)
     - 58,810 (7 spares used, none added)
     - 65.6%
   * - 017 release 1.4, make release
     - 17460f3
     - all six layouts: GDS, views, own checks, sign-off with release bars (compact and both ECO 1 configurations pass;
       ECO 2 and both release 1.1 configurations fail only the rtl item listed as a fault of the command)
     - +213.4 (ECO 2), +211.0 (compact), +62.1 and +140.7 (ECO 1), +77.8 and +222.9 (1.1), sign-off func SS
     - 0
     - +12.4 (ECO 2, compact), +11.3 and +10.6 (ECO 1), +5.9 and +5.5 (1.1), sign-off FF
     - 0 edges (ECO 2, compact, 1.1); ECO 1 as run 012
     - 0 (stock markers only)
     - 58,810, 58,810, 66,616, 64,497, 61,114 and 58,937
     - 65.6%, 65.6%, 55.6%, 55.1%, 54.7% and 54.3%
   * - 018 the rtl item's draws, and the stand-ins against the RTL
     - 1676e7d
     - sign-off rtl item alone under seeds 0 to 8 on the development builds; own checks against the RTL (the verdict
       on the filter's hit flags follows the draw in all six configurations; no design change)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 019 release 1.5, make release
     - 1813edd
     - all six layouts: GDS, views, own checks with the checks against the RTL, sign-off with release bars (compact and
       both ECO 1 configurations pass; ECO 2 and both release 1.1 configurations fail only the rtl item listed as a fault
       of the command); the rtl item under other draws on the release's layouts; CI alone in 18.6 min
     - +213.4 (ECO 2), +211.0 (compact), +62.1 and +140.7 (ECO 1), +77.8 and +222.9 (1.1), sign-off func SS
     - 0
     - +12.4 (ECO 2, compact), +11.3 and +10.6 (ECO 1), +5.9 and +5.5 (1.1), sign-off FF
     - 0 edges (ECO 2, compact, 1.1); ECO 1 as run 012
     - 0 (stock markers only)
     - 58,810, 58,810, 66,616, 64,497, 61,114 and 58,937
     - 65.6%, 65.6%, 55.6%, 55.1%, 54.7% and 54.3%
   * - 020 baseline of the B0 revision
     - 1813edd
     - none built: ``needlefish_eco1`` as run 019 signed it off, its power by kind of cell and its hold buffers by class
     - +140.7
     - 0
     - +10.6
     - n/a
     - n/a
     - 64,497
     - 55.1%
   * - 021 the B0 revision
     - d194273
     - B0 to GDS, views, own checks and sign-off with ``--record``; seven development builds judged at global route, on
       the final layout and by sign-off's power item
     - +221.7 (flow, SS)
     - 0
     - +12.5 (flow, FF)
     - 0 edges
     - 0 (stock markers only)
     - 56,725
     - 53.9%
   * - 022 release 1.6, make release
     - 9c81990
     - all seven layouts with views and own checks from a fresh clone (six released final DEFs equal release 1.5's,
       B0's equal run 021's); sign-off with release bars for ``needlefish_eco1`` and ``needlefish_compact`` (pass) and
       ``needlefish_1g`` (rtl only); the other four sign-off runs killed for memory
     - as runs 019 and 021
     - 0
     - as runs 019 and 021
     - as runs 019 and 021
     - 0 (stock markers only)
     - as runs 019 and 021
     - as runs 019 and 021
   * - 023 every layout with the filter's slot
     - 338192e to aee0e6d
     - all seven layouts rebuilt in the working tree as each fix landed; own checks; sign-off with the release bars for
       ``needlefish_eco1``, ``needlefish_1g_eco1``, ``needlefish_compact`` (pass) and ``needlefish_b0`` (pass), with ``--record`` for the
       others (open on the listed rtl item)
     - +10.2 to +216.9 (flow, SS)
     - 0
     - +5.4 to +15.0 (flow, FF)
     - 0 edges
     - 0 (stock markers only)
     - 57,392 to 65,040
     - 54.1% to 65.7%
   * - 024 the interface probe: a packet's response time and shared filter slots
     - 315f378
     - the interface probe in the simulator on the RTL and the ECO and B0 copies (no layout; the interface note
       corrected)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 025 the whole release from a fresh clone
     - 315f378
     - ``make release`` from an empty build folder: all seven layouts, views, own checks and sign-off with the release
       bars (four pass; three fail on the listed rtl item); final DEFs equal run 023's
     - as run 023
     - 0
     - as run 023
     - 0 edges
     - 0 (stock markers only)
     - as run 023
     - as run 023
   * - 026 CI's stop in B0's bench compile, and the rtl rows tried again
     - 368d866
     - CI on a fresh clone with memory and disk sampled (pass, 787 s); sign-off's rtl item alone on run 023's three
       open layouts (the same two filter flags apart; no layout step)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Each run has a short record beside this table, under its number and title.

RTL freeze
----------

The RTL is frozen at commit e71da15, with PATTERN_BANKS at 16. The outline follows from the first synthesis at 50% starting
utilization (cells after scan plus macros, over the core) and a width of 1.6 times the height:

==================  ===========================
Core                259.2 x 162.0 um, 41,990 um2
Die                 263.52 x 166.32 um
die_area_um2        43,829
Starting            50.4% (8,257 um2 of cells after scan and 12,921 um2 of macros)
==================  ===========================

The floorplan settings give this die and core outright (from commit 6a75c27), the floorplan check holds every placed
layout to them, and the sign-off configuration and the limits hold the die to them as goals. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, written in its commit.
