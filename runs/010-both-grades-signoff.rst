010 Both grades signed off on the changed RTL and floorplan
===========================================================

Both grades were built in this checkout from the changes of runs 008 and 009 at 8 threads (``make signoff-grade`` for the
850 MHz part, the same stages, hand-off and own checks for ``GRADE=1g``), and judged by the sign-off command. The grade's
run wrote its figures with ``--record``. The 850 MHz part's first run failed two items, below, and its figures were then
recorded in a run of its own on the same layout.

.. code-block:: text

   overflow_edges 0                                         (both grades)
   router_violations 0                                      (both grades)
   pass  grade/pins: 187 pins, 0 missing from the other grade, 0 with another direction or shape, 0 extra
   pass  grade/obstructions: 8 layers compared, M7 and V7 shape by shape, 0 differ
   SIGNOFF PASS needlefish_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   SIGNOFF FAIL needlefish (not signed off): 27 passed; failed: rtl, record
   fail registers: 2 of 14119 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
   fail setup_slack_ns: 0.22287, recorded as 0.13829 (within 0.0235)

The record item failed because the layout changed: the figures of run 007 no longer hold. The rtl item is new. The
filter's RTL did not change, but its resynthesis with the new counters gave ``filter_hit_q`` next-state logic that the
register-by-register comparison does not match. The equivalence check proves the placed netlist of the same build equal
to the RTL with the registers free (``make equiv-place``: exit 0 in 11 s). The two registers are listed under
``[[retimed]]`` in the configuration that both grades share, with that reason, and the grade's netlist passed the item
without the entry. The 850 MHz part's record run then passed:

.. code-block:: text

   SIGNOFF PASS needlefish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================  ==================
Figure                             850 MHz, run 007    850 MHz, run 010    1 GHz, run 010
=================================  ==================  ==================  ==================
period, func                       1,176 ps            1,176 ps            1,000 ps
setup slack, func SS               +138.3 ps           +222.9 ps           +77.8 ps
setup slack, shift SS              +4.44 ns            +4.57 ns            +4.57 ns
hold slack, FF (both modes)        +8.7 ps             +5.5 ps             +5.9 ps
global-route overflow edges        0                   0                   0
router markers                     0                   0                   0
synthesized cells                  44,613              45,044              45,041
placed cells                       63,704              58,937              61,114
cell area                          9,937.5 um2         9,657.6 um2         9,847.3 um2
utilization, routed                54.9%               54.3%               54.7%
SLVT share                         0.4%                1.4%                0.8%
clock skew, TT (own check)         23.6 ps             19.9 ps             22.0 ps
worst clock slew, TT (own check)   50.2 ps             45.5 ps             46.3 ps
IR drop VSS / VDD (estimate)       1.65% / 0.77%       1.64% / 0.76%       1.94% / 0.98%
power in the workload (estimate)   111.5 mW            111.2 mW            130.9 mW
event rate, lookup                 0.9285, 5           0.9285, 5           0.9285, 5
=================================  ==================  ==================  ==================

The grade items of that abstract check had compared the abstract with itself: the LEF reader names a library after its
file, both abstracts are ``needlefish.lef``, and the second read failed with only a warning (ODB-0229). The check now
reads the other grade's abstract from a copy of another name and fails when no new library appears. Run again on run
010's views, it passes on the grade's abstract (the two abstracts have the same SHA-256), and on the bad abstract of
``make GRADE=1g check-abstract-bad`` it fails:

.. code-block:: text

   FAIL  grade/pins: 187 pins, 0 missing from the other grade, 2 with another direction or shape (ev0_data[1], ev0_data[0]), 0 extra
   FAIL  grade/obstructions: 8 layers compared, M7 and V7 shape by shape, 1 differ (M7)

The grade's other own checks refused their bad inputs on run 010's layout as well (``make GRADE=1g check-clock-bad
check-bands-bad check-vt-bad scan-shift-bad``), and ``make xcheck-bad`` on the changed RTL.

The grade's worst setup path at SS is an event input, ``ev0_data[44]`` to ``u_port0.head[48]``, and its worst hold at FF
is a scan hop in the region reorder buffers. Its memory clock lead and the memory power at 1 GHz are derived from this
layout in the specification (1 GHz speed grade). The grade's bank power in the workload, 2.83 mW a bank by Liberty,
came from a ``--only power,ir`` run on this layout before ``macro_mw`` was set to 1.88 mW for the grade; the drop above is
with 1.88 mW.

Two new mutants survive in both grades, both in the counters' upper half, which the locked bench never reaches (it
would need 65,536 events on one counter): the successor register's bit 2 inverted on a carry (109) and the constant 1 of
its increment inverted (111). The mutant bars pass (28 of 30, and 18 of 20 in control logic). A second bench,
``tests/counter_tb.sv``, was then written from the interface note to count past the carry. A mutants run on the same
RTL with it as an extra bench (``signoff run signoff/needlefish.toml --only mutants`` in a scratch copy) caught both: 28
of 30 and 20 of 20, with only 10 and 25 left. It joined both configurations in the next commit.

.. image:: 010-layout-1g.png

The grade's final layout (``make GRADE=1g routed-picture``): all four region memories face east, and the event ports'
regions stand in the west strip beside the middle of the edge. Not run here: a fresh clone (run 011).
