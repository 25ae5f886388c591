026 CI's stop in B0's bench compile, and the rtl rows tried again
==================================================================

CI on commit f114d03 stopped after 570 s with exit 2 in the bench stream: sign-off's bench item for
``needlefish_b0`` ended ``make exited with 2`` on the object of ``Vbench___024root__0_long0.cpp``, the bench's largest
file, and CI printed nothing of the compiler's own message. The same CI on fresh clones of 7810212 and c8f66c0 had
passed, and nothing that the bench compiles changed after them.

Cause
-----

When this run began, the machine's disk had 2.6 GB free (99% in use): the build folders of earlier fresh-clone
release and CI runs (run 025's whole release build alone took 39 GB) were still on it. A CI run writes 3.1 GB into its
checkout, most of it the benches' objects, and the file that failed is the largest of them: 38 MB of C++ that the
compiler takes 2 min 17 s and 3.8 GB of memory to turn into an 18 MB object (measured alone on this machine). That
the disk ran out is inferred: CI kept no message that says so. Memory is not the cause: a whole CI run on this machine
(below) never left less than 38.4 GB of it available.

The old builds were removed (76 GB free after). From commit 368d866, ``.ci/run`` prints the free disk of the build
folder and the available memory before the test, and after a failure prints them again with the last 20 lines of each
compiler log that sign-off's bench runs left. It was run once on a stand-in ``make`` that writes a compiler log and
exits 2: it printed both lines and the log's end, and exited 2.

CI on commit 368d866
--------------------

``.ci/run`` on a fresh clone under ``/var/cache`` with an empty home (``env -i`` with ``PATH``, ``HOME``,
``FLOW_HOME`` and ``PYTHON_EXE``), nothing else running on the machine but a 5-second sampler of memory and disk:
exit 0 in 787 s. It started with 74.5 GB of disk free and 45.0 GB of memory available; the least seen during the run
were 71.3 GB and 38.4 GB. Up to 11 compilers ran at once, and together they never held more than 4.4 GB. The
checkout ended at 3.1 GB.

The rtl rows tried again
------------------------

Sign-off's rtl item alone (``signoff run CONFIG --only rtl``, signoff 1.6d, default draw, 4 threads) on run 023's
final netlists in the working tree:

.. code-block:: text

   needlefish               OPEN  rtl  5 of 6 items passed, 265 s
     fail registers 2 of 14119 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
   needlefish_1g            OPEN  rtl  5 of 6 items passed, 270 s
     fail registers 2 of 14119 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]
   needlefish_compact_eco2  OPEN  rtl  5 of 6 items passed, 280 s
     fail registers 2 of 14148 registers' next states differ from the RTL: u_filter.filter_hit_q[0], u_filter.filter_hit_q[1]

Ports, outputs, clocks, resets and macros pass in all three, and ``points.txt`` again says only ``differs`` for each
flag. The same verdicts as runs 023 and 025, so the three 'tool:' rows in ``signoff/pending`` stand as written, with
their stand-ins. Not run here: other seeds, the stand-ins themselves (run 025 ran them on these layouts' rebuild),
and any layout step.
