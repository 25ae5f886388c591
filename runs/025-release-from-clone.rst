025 The whole release from a fresh clone
=========================================

Run 023 built and signed off every layout in the working tree, and only the layouts had been rebuilt from a fresh
clone. This run is ``make release`` on a fresh clone of commit 315f378, whose RTL differs from run 023's only in the
comment above the filter's slot function (same lines), with an empty build folder, signoff 1.6d, four chains at 8
threads and at most two sign-off runs at once. It ran from 02:59 to 04:56 UTC (6,974 s). The clone sat outside the
project's own checkout, so sign-off found no lock beside it and gave the lock item as not applicable; in the working
tree ``signoff run --only lock`` passes 3 of 3 items for all seven configurations.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL needlefish (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_1g (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_1g_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 28 passed; failed: rtl; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS needlefish_b0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every run used the release bars. The three failures are the rtl item that ``signoff/pending`` lists as a fault of the
command, tried again here under its default draw: it finds ``u_filter.filter_hit_q[0]`` and ``[1]`` apart from the RTL
again (2 of 14,119 registers, 2 of 14,148 for ECO 2), and with the release bars an open item fails. Their stand-ins
passed in the same chains: ``filter-hit-rtl-proof`` with its bad case refused, ``cosim`` (every run of the bench in
lockstep) and ``equiv-final`` with its bad case refused.

Every figure equals run 023's:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cell area (um2)
     - Power (mW)
   * - ``needlefish``
     - +222.5
     - +5.9
     - 9,692.7
     - 111.41
   * - ``needlefish_eco1``
     - +69.3
     - +11.3
     - 10,040
     - 111.89
   * - ``needlefish_1g``
     - +60.2
     - +5.3
     - 9,659.4
     - 130.47
   * - ``needlefish_1g_eco1``
     - +28.3
     - +9.6
     - 10,045
     - 131.09
   * - ``needlefish_compact``
     - +196.8
     - +12.4
     - 9,727
     - 112.29
   * - ``needlefish_compact_eco2``
     - +198.4
     - +12.4
     - 9,727
     - 112.29
   * - ``needlefish_b0``
     - +199.1
     - +12.4
     - 9,571.5
     - 101.27 (standard cells 18.295)

Chains and sums
---------------

All four chains ended with exit 1, and so did ``make release`` (exit 2). The 850 MHz, 1 GHz and derivative chains
failed only on the sign-off runs above. B0's chain failed only on ``b0-equiv-gate-bad``, on which the equivalence
checker gave no answer again (exit 2 after 534 s, its search budget spent), as in runs 021 and 023. Every other check
of the four chains passed and every other bad case was refused, B0's memory power and abstract with theirs. The
release then held the seven final DEFs to run 023's sums:

.. code-block:: text

   needlefish/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_1g/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_1g_eco1/results/asap7/needlefish/eco1/6_final.def: OK
   needlefish_compact/results/asap7/needlefish/eco/6_final.def: OK
   needlefish_compact_eco2/results/asap7/needlefish/eco2/6_final.def: OK
   needlefish_b0/results/asap7/needlefish/eco/6_final.def: OK

So the comment changed no layout, and every released layout, view and figure is rebuilt from the committed files by
the one command.

CI
--

``.ci/run`` on a fresh clone of commit 7810212 with an empty home passed in 939 s (15.7 minutes) beside this run.

Not run
-------

The rtl item under other draws (run 023 gave ``--seed 1`` on ``needlefish``), ECO 2's 22-seed rate sweep, the Murphi
models, DRC of the whole die (sampled windows), a device-level LVS, and a top with any view.
