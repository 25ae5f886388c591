024 A packet's response time and two regions' shared filter slots
==================================================================

The interface note said that a packet alone is executed 14 cycles after it is taken, and that equal and nearby offsets
of different regions, neighbouring regions included, fall in different filter slots. Neither held for every case. The
interface probe (``tests/interface_probe_tb.sv``, run by ``make interface-probe``) measured both on the RTL of commit
315f378 and on the patched copies of functional ECO 1, ECO 2 and B0 (``SIM_RTL_DIR`` pointed at each copy's RTL), in
the simulator at 4 threads with the reset settings and ``req_ready`` high. Every figure below is the same in all four.
The probe judges nothing; its one guard, a run that ends in error or without its closing line, failed as meant on an
unknown run name (``PROBE_RUNS=nonesuch``: exit 2, ``PROBE FAIL nonesuch``).

Response time
-------------

Each packet is taken alone on port 0 after 40 idle cycles, and the figure is the edge, counted from the one that takes
the packet, after which ``req_valid`` first carries its response. The response is offered in the cycle after that edge,
t_e + 3, so t_e is the figure less 2.

.. list-table::
   :header-rows: 1

   * - Packet
     - Rise edge
     - t_e
   * - read or write of THRESHOLD, DEPTH or CONTROL; read of ID or EVENTS0; clear of REQUESTS; pattern debug read or
       write; unmapped read
     - 13
     - 11
   * - region debug read or write (0x4000, 0x4001)
     - 16
     - 14
   * - read of THRESHOLD, port 1 taking an event of a fresh region beside it
     - 16
     - 14
   * - read of THRESHOLD, port 1 taking a host ID 127 word beside it
     - 13
     - 11
   * - read of THRESHOLD 1, 2, 3 and 4 cycles behind an event of a fresh region on port 0
     - 16, 15, 14, 13
     - 14, 13, 12, 11

The region tracker sends a slot to a region memory only for an event or a region debug address, and its reorder
buffer lets pairs go in order, so a pair with neither leaves three cycles sooner unless an older pair is still ahead
of it. The interface note's functional ECO 2 section now gives these cases; t_e + 3 stands.

Shared slots
------------

From reset, port 0 walks region A's offsets 0 to 299 (host 20) and port 1 region B's (host 21) in the same cycles, one
pair every 11 cycles; A is 0x12345. The figures count the prefetch requests transferred and the distinct pages among
them.

===================================  ========  ==============  ===================================================
Region B                             Requests  Distinct pages  Sharer of A's offset o (o xor reversed A xor B)
===================================  ========  ==============  ===================================================
0x46A3C, 0x61F7B, A + 1, A + 2       594 each  594 each        far offsets
A xor 0x100                          1,178     594             o xor 1
A xor 0x180                          886       594             o xor 3
A xor 0x1C0                          742       594             o xor 7
A + 0x200 (equal bits 8:0)           0         0               o (the streams also share a region entry)
===================================  ========  ==============  ===================================================

Each request past the 594 distinct pages is a page whose tag the other stream's page at the sharing offset replaced,
as the slot formula gives. With equal bits 8:0 the two streams replace each other's region entry at every event, so
neither learns a delta. The interface note now states what the formula gives where the slot is defined, and the other
documents and the comment above the filter's slot function point to it.
