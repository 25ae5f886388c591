Needlefish-PFE interface
========================

Needlefish-PFE takes the page accesses of the two CXL links, learns which page deltas follow which within a 2 MB region,
and sends prefetch requests for the pages it expects next to the media scheduler. This note gives what is seen at the ports
and registers, and is meant to be complete enough to verify the block from. The internal structure is in the design
specification.

Every port is synchronous to the rising edge of ``clk``. A valid/ready transfer takes place at a rising edge where both
``valid`` and ``ready`` are high. A sender must hold ``valid`` and data until the transfer. ``ready`` may rise or fall
without a transfer.

Ports
-----

=================  ====  =====  ===========================================================================
Port               Dir   Width  Function
=================  ====  =====  ===========================================================================
``clk``            in    1      850 MHz in functional mode, 100 MHz in scan shift
``rst_n``          in    1      synchronous reset, active low
``ev0_valid``      in    1      event port 0 (CXL link 0), also carries configuration packets
``ev0_ready``      out   1      event port 0 can take a word; comes from a register
``ev0_data``       in    48     event word or configuration packet
``ev1_valid``      in    1      event port 1 (CXL link 1)
``ev1_ready``      out   1      event port 1 can take a word; comes from a register
``ev1_data``       in    48     event word
``req_valid``      out   1      a prefetch request or a configuration response is offered; from a register
``req_ready``      in    1      the media scheduler takes the word
``req_data``       out   48     request word or configuration response; from a register
``scan_en``        in    1      scan shift enable; held at 0 in functional mode
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs; low in the RTL, driven by the chains after stitching
=================  ====  =====  ===========================================================================

Both event ports show the same ``ready`` value in every cycle, because the two port buffers advance together (see
Event order).

Word formats
------------

An event word:

========  ======  =============================================================
Bits      Field   Meaning
========  ======  =============================================================
39:0      page    host page number of a 4 KB page
40        hit     DRAM-cache hit flag (carried, not used for learning)
47:41     host    host ID; 127 is reserved
========  ======  =============================================================

The region of a page is bits 39:9 (2 MB), and its offset within the region is bits 8:0.

Host ID 127 on port 0 marks a configuration packet. Host ID 127 on port 1 is accepted like any event and then discarded.
It changes no table and is counted nowhere.

A configuration packet (port 0, host ID 127):

========  =========  ====================================================
Bits      Field      Meaning
========  =========  ====================================================
15:0      wdata      write data (ignored by a read)
31:16     address    register or debug address
39:32     tag        returned unchanged in the response
40        write      1 for a write, 0 for a read
47:41     host       127
========  =========  ====================================================

A prefetch request:

========  ======  ==================================================
Bits      Field   Meaning
========  ======  ==================================================
39:0      page    the page to fetch
40        hit     0
47:41     host    host ID of the event that started the walk
========  ======  ==================================================

A configuration response:

========  ======  ==================================================
Bits      Field   Meaning
========  ======  ==================================================
31:0      rdata   read data (for a write: the register after the write, or for a debug address the entry half)
39:32     tag     the packet's tag
40        error   1 for an unmapped address or a write to a read-only one
47:41     host    127
========  ======  ==================================================

A prefetch request never carries host ID 127, so the host field tells the two kinds apart.

Registers
---------

Configuration packets read and write the registers below. Every packet gets exactly one response. An address that is not
listed reads as 0 with the error bit set. A write to the ID register or to a debug address changes nothing and sets the
error bit. A write to a debug address is answered with the entry half that a read of that address returns.

=======  ==============  ======  ==========  ==================================================================
Address  Name            Access  Reset       Meaning
=======  ==============  ======  ==========  ==================================================================
0x0000   CONTROL         RW      0x0001      bit 0 ENABLE: the walkers take triggers. Bits 15:1 read as 0, except
                                               bit 1 UPDATE_FIRST where functional ECO 2 has it (below).
0x0001   THRESHOLD       RW      0x0004      bits 3:0: the least confidence counter that is predicted. 0 acts as 1.
0x0002   DEPTH           RW      0x0004      bits 2:0: lookahead steps of a walk. 0 stops new walks; 5 to 7 act as 4.
0x0003   ID              RO      see text    bits 31:16 0x4E46, bits 15:8 PATTERN_BANKS, bits 7:0 0x01
0x0010   EVENTS0         RC      0           events taken from port 0 (configuration packets excluded)
0x0011   EVENTS1         RC      0           events taken from port 1 (host ID 127 excluded)
0x0012   REQUESTS        RC      0           prefetch requests transferred on the request port
0x0013   TRIGGER_DROPS   RC      0           triggers dropped because all four contexts of their walker were busy
0x0014   QUEUE_DROPS     RC      0           candidates dropped at a full queue or a full candidate buffer
0x0015   FILTER_HITS     RC      0           candidates dropped because the filter held their page
=======  ==============  ======  ==========  ==================================================================

RW registers take bits 15:0 of the write data, and only their listed bits are kept. Counters (RC) are 32 bits and wrap.
Any write to a counter clears it, and the response then reads 0. Unused register bits read as 0.

Counters count where their events happen (EVENTS0 and EVENTS1 at the port, the others at the walkers, the filter and the
request port), while a packet is executed only as it leaves the update pipes. A read of EVENTS0 or EVENTS1 therefore
includes every event taken before the packet, and may also include those taken until the packet is executed, which is
before its response is offered. TRIGGER_DROPS, QUEUE_DROPS, FILTER_HITS and REQUESTS count each drop, hit or transfer in
the cycle in which it happens, which for the drops and hits that an event causes is some cycles after the event is taken.
A read of one of them includes those that happened before its packet was taken, and may include those that happen until
it is executed, so it can miss the drop of a trigger whose event was taken a few cycles before the packet. A clear
likewise may or may not remove the counts of that window. Table debug reads are exact (see Event order).

Debug reads return one half of a table entry:

=================  ==================================================================================
Address            Entry
=================  ==================================================================================
0x4000 to 0x43FF   region entry: address bits 9:1 are the region index (region bits 8:0), bit 0 the half
0x8000 to 0x9FFF   pattern entry: address bits 12:9 are the bank, bits 8:1 the row, bit 0 the half
=================  ==================================================================================

Half 0 returns entry bits 31:0 and half 1 returns bits 63:32. A pattern address whose bank is not below PATTERN_BANKS
reads as 0 with the error bit set.

Table entries
-------------

A region entry (512 entries, direct mapped by region bits 8:0):

========  ===========  ==========================================
Bits      Field        Meaning
========  ===========  ==========================================
0         valid        the entry holds a region
22:1      tag          region bits 30:9
31:23     offset       offset of the region's last event
43:32     signature    signature of the region's recent deltas
63:44     (zero)
========  ===========  ==========================================

A pattern entry holds four ways. Way w sits in bits 14w+13 to 14w, with the delta in its low ten bits (two's complement)
and the confidence counter in its high four bits. Bits 63:56 are zero. A way whose counter is 0 is empty.

The pattern entry of signature S is found at bank ``(S[3:0] xor S[11:8]) mod PATTERN_BANKS`` and row ``S[11:4]``. This
pair is the signature's key. With 16 banks every signature has its own key. With fewer, some signatures share a key and
then share the entry, which only costs prediction accuracy.

Learning
--------

Each event is handled in event order (see Event order).

1. The region entry at region bits 8:0 is read. If it is not valid, or its tag differs, the entry is replaced by the new
   region (valid, tag, offset, signature 0). No update follows.
2. Otherwise delta = offset minus the entry's offset, a value from -511 to 511. A delta of 0 changes nothing and starts no
   update.
3. Otherwise the entry gets the new offset and the signature ``S' = {S[8:0], 3'b000} xor {2'b00, delta[9:0]}``, and the
   pattern entry of S (the old signature) is updated with the delta:

   - If a way that is not empty holds the delta (the lowest such way), its counter is raised by one. A counter at 15 is not
     raised. Instead all four counters are halved (shifted right by one) and the matching counter is then raised, to 8.
   - Otherwise the victim, the way with the lowest counter (the lowest way on a tie), gets the delta with counter 1.

4. The update then gives a trigger (S', page) to the walker of its pipe, with the event's host ID.

A walker that takes a trigger starts a walk of up to DEPTH steps. Each step reads the pattern entry of the current
signature. Its best way is the one with the highest counter (the lowest way on a tie). If that counter is at least THRESHOLD
(and at least 1), and offset plus delta stays within 0 to 511, the page plus delta is a candidate. The walk then goes on from
that page with the signature ``{S[8:0], 3'b000} xor {2'b00, delta[9:0]}``. Otherwise the walk ends.

A candidate whose page the filter holds is dropped (FILTER_HITS). The filter holds 512 page tags in two memories, and
records a page only when it enters the queue. A page's tag is its region (page bits 39:9), and its slot is its offset with
each bit flipped by the region bit at the mirrored place: slot bit i is page bit i xor page bit 17 - i, for i from 0 to 8.
Slot bit 0 chooses the filter memory and slot bits 8:1 its row. Region A's page at offset o therefore shares its slot with
region B's page at offset o xor X, where X is bits 8:0 of A xor B in reverse bit order:

- Equal offsets of two regions whose bits 8:0 differ fall in different slots.
- Two regions whose bits 8:0 differ only in their high bits share slots at nearby offsets: regions 256 apart (bit 8
  alone differs) share offsets o and o xor 1, and regions that differ in bits 8 and 7 alone share o and o xor 3.
- Two regions whose bit 0 differs, neighbouring regions among them, share a slot only between an offset below 256 and
  one at 256 or above (where bit 0 alone differs: o and o xor 256).
- Two regions with equal bits 8:0 share the slot of every offset. They also share a region entry.

Two requested pages that share a slot replace each other's tag (see Event order), so either may be requested again.

Walker 1's candidate passes a two-entry candidate buffer whenever walker 0's candidate of that cycle uses the same filter
memory or the buffer is not empty, and the buffer's head goes on when walker 0's candidate does not use its memory. A
candidate that finds the buffer full is dropped, counted in QUEUE_DROPS and not recorded. A candidate that finds the
queue full is dropped (QUEUE_DROPS) and not recorded, so that it can be predicted again. The queue holds 32 requests
besides the one offered on the request port, and sends them in order.

Event order
-----------

Every cycle in which either port takes a word forms one pair: slot 0 holds port 0's word and slot 1 port 1's, and a port
without a transfer leaves a bubble. Slot 0 is older than slot 1, and each pair is older than every later pair. Both port
buffers advance together, one pair at a time, so a port never gets ahead of the other.

The outcome where requests meet on one address or resource:

- Two events to one region in one pair: port 0's event is applied first, and port 1's event sees its result.
- Two updates to one pattern key in one pair: slot 1 adjusts slot 0's result in the same cycle. Both give triggers.
- Two updates in one pair whose keys differ but fall in one bank: the pair is split into two cycles, slot 0 first. Both ports
  lose a cycle of throughput. Nothing else changes.
- Updates to one key in nearby pairs apply strictly in event order, whatever their spacing.
- Two events whose regions share a region entry (the same region bits 8:0): the later one replaces the entry, as a miss.
- A walker lookup may miss updates to its key made up to 9 cycles before it reads the bank. It sees every update that left the
  adjust stage earlier than that. Within that window the order is free.
- Two candidates for one page, from either walker and in any cycle: the first to reach the filter is enqueued and the
  second is a filter hit. Walker 0 goes first within a cycle.
- Lookups of both walkers waiting at one bank: the bank takes them in turn, so the walker that it served last goes second,
  and walker 0 goes first after reset.
- A walker lookup and an update read at one bank in one cycle: the update read goes first, and the lookup waits. In release
  1.1 a full write buffer also drains ahead of a waiting lookup, and a lookup can wait without bound under sustained update
  traffic to its bank. In functional ECO 1 (below) only a drain that a write-back forces goes ahead of a lookup, and every
  lookup waiting at a bank wins it within 8 cycles.
- Two candidates whose pages share a filter tag (the same slot, see Learning): the later one replaces the tag when it
  is enqueued.
- A configuration packet takes part in event order as slot 0 of its pair. It sees every event taken before it, and none
  after, port 1's event of the same cycle included. Register writes take effect from the next pair on. Port 1's event in the
  packet's own pair is still taken with the old values, so a write of ENABLE neither starts nor stops that event's walk. A
  walk that is already under way may take its next steps with either the old or the new THRESHOLD and DEPTH (the order is
  free).
- A response and a prefetch request ready in one cycle: the response goes first.
- Responses leave in packet order.

A configuration packet leaves port 0's buffer only while the responses buffered and in flight number fewer than two.
Until then it holds both ports, because the buffers advance as pairs. A response is therefore never dropped, and
a waiting packet never lets a later event on either port overtake an earlier one.

Throughput
----------

Each port can take one word a cycle. Two things cost a cycle: a pair split because its keys share a bank, and a write
buffer that is full. With signatures spread over 16 banks the rate is about 0.94 events a cycle on each port. Two streams
whose steady signatures have different keys in one bank split every pair, and both ports then run at 0.5 events a cycle.
Region entries are interleaved over four memories by region bits 1:0, and each memory serves one event a cycle behind a
short queue, so region lookups cost a cycle only when more than a few events in a row fall on one memory.

The requirements measure the event rate on the testbench's sustained workload, and the rates that the project's documents
quote are its figures for a seed:

- 16 streams a port, each making 64 accesses in a region of its own, with no two open streams on one region entry;
- each stream repeats a pattern of 2 to 4 strides drawn from +1, -1, +2, -2, +3, -3, +4 and +8, from a starting offset at
  which 63 steps stay in the region;
- in every cycle each port is offered an access from a random one of its streams, with a random host ID and hit flag;
- ``req_ready`` is high in 90% of cycles, and the registers keep their reset values;
- the rate is taken over 20,000 cycles after the first 2,000. It depends on the draw, so it is given for seed 1 and, where
  stated, over seeds 1 to 22.

Functional ECO 1
----------------

The ECO layouts of both grades (configurations ``needlefish_eco1`` and ``needlefish_1g_eco1``) bound a walker's wait at a
bank. The ports, registers, configuration, latencies without contention and every outcome above stay as they are, except
where a walker lookup and the update pair meet on one bank:

- A walker lookup waits at most 8 cycles at a bank (from the first cycle in which its request reaches the bank to the
  cycle in which the bank takes it), whatever the update traffic, so a lookup takes at most 5 + 8 = 13 cycles.
- In a cycle in which a lookup waits at a bank because of an update read or a forced drain there, a pair with a slot
  that would read, write back or debug-read that bank is held for that cycle, whole, with both ports. Pairs that do not
  touch the bank go on. Updates still apply strictly in arrival order.
- The same holds in a cycle in which both walkers wait at one bank and either has waited seven cycles in a row behind
  updates.
- Under sustained update traffic to one bank that its walkers read, the event ports therefore lose a cycle each time a
  lookup waits behind an update there. The sustained workload gives 0.9032 events a cycle on each port (release 1.1:
  0.9285), and two streams whose steady signatures share a bank still run at 0.493.

Functional ECO 2
----------------

The compact derivative's ECO layout (configuration ``needlefish_compact_eco2``) adds one register bit. No other
configuration has it: in ``needlefish``, ``needlefish_1g``, ``needlefish_eco1``, ``needlefish_1g_eco1`` and
``needlefish_compact`` bit 1 reads as 0 and writes to it are dropped.

=======  ==============  ======  ======  ==================================================================
Address  Bits            Access  Reset   Meaning
=======  ==============  ======  ======  ==================================================================
0x0000   1 UPDATE_FIRST  RW      0       1: a walker that waits behind an update holds no pair (update-first mode)
=======  ==============  ======  ======  ==================================================================

After reset CONTROL reads 0x0001 (ENABLE set, UPDATE_FIRST clear), and bits 15:2 still read as 0. Every write to
CONTROL sets both bits from bits 1:0 of its data, and its response carries the written bits, so a write of 0xFFFF now
sets UPDATE_FIRST, and a write that only means to change ENABLE must give bit 1 its intended value.

- At 0 the block behaves as described under functional ECO 1: a walker lookup waits at most 8 cycles at a bank.
- At 1 no pair is held for a waiting walker. The bank still takes a drain that a write-back forces ahead of a walker
  lookup, and admission still holds a pair that could meet a full write buffer, so the event ports run close to, not
  exactly at, release 1.1's rate: 0.9263 events a cycle on each port in the sustained workload. A walker lookup under
  sustained update traffic to its bank can wait without bound. Updates still apply strictly in arrival order.
- A write to CONTROL takes effect when its packet is executed, in cycle t_e as it leaves the update pipes. Without
  contention a packet is executed 11 cycles after the cycle in which it is taken. Where its address is a region debug
  address, or port 1 takes an event in the same cycle (a word with host ID 127 does not count), the pair waits for a
  region memory read, and the packet is executed after 14 cycles, as an event gives its trigger. A packet is executed
  only after the pair taken ahead of it, so one cycle behind an event it is executed after 14 cycles too, two cycles
  behind one after 13 and three behind after 12. Its response is offered on the request port in cycle t_e + 3, unless
  an earlier response, or a word that a low ``req_ready`` holds on the port, is ahead of it. Pairs held or let go at
  the head of the update pipes from cycle t_e + 1 on follow the new value. Pairs that reached the head by t_e,
  including some taken after the packet, follow the old one.
- After a write that clears the bit, a walker lookup whose request reaches a bank in cycle n is taken by the bank no
  later than cycle max(n, t_e + 1) + 8, provided that no write setting the bit again is executed before that. A lookup
  that was already waiting when the bit was cleared therefore waits at most 8 more cycles.
- Reset returns the bit to 0.

Latency
-------

Without contention, the stages take these numbers of cycles, each counted from the cycle in which the earlier stage's
output is first seen:

=====================================================  ======
Stage                                                  Cycles
=====================================================  ======
event taken at its port to the walker's trigger        14
trigger to the walker's first lookup request           1
lookup: walker request register to data at the walker  5
data at the walker to the candidate                    1
candidate to the queue (filter)                        2
queue to ``req_valid``                                 2
=====================================================  ======

So the first request of a walk is offered 25 cycles after its event is taken, of which 20 lie outside the lookup:
``req_valid`` of a walk's first request rises at the 24th edge after the edge that takes its event, and the request can
be taken at the 25th. Each
further step of a walk takes the lookup plus one cycle, so consecutive requests of one walk are 6 cycles apart. The lookup
takes 5 cycles at every bank, the farthest included, against the limit of 6. Contention at a bank, a stall of the update pipes
or a busy queue can only add cycles.

Reset
-----

``rst_n`` must be held low for at least 8 cycles. It is sampled at the rising edge.

- ``ev0_ready``, ``ev1_ready`` and ``req_valid`` are registers at the head of the reset tree. They are cleared at the
  first edge at which ``rst_n`` is sampled low, and stay low while reset lasts.
- A word taken at that edge is discarded. So is every word, request and response inside the block at that time. A request or
  response transferred on the request port at that edge has been sent.
- After ``rst_n`` is sampled high, every table, the filter's tags included, is cleared in one sweep of 256 cycles. The
  event ports stay not ready until the sweep ends, and ``ev0_ready`` rises no later than 264 cycles after the first edge
  at which ``rst_n`` is sampled high.
- Registers take their reset values, and the counters read 0.

Scan
----

``scan_en`` high selects the 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Functional mode holds ``scan_en`` at 0.
Chains are stitched after placement, and ``scan_out`` is low in the RTL.
