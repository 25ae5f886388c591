Needlefish-PFE design specification
===================================

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the two CXL links, learns which page deltas follow which within a 2 MB region, and asks the media scheduler for the pages
that it expects next, ahead of demand. There is one engine a chip. It is one flat block in ASAP7, clocked at 850 MHz from one
clock, with 22 SRAM macros placed around a bank crossbar. The level, the top module and the sign-off configuration are all
named ``needlefish``. A 1 GHz speed grade of the same RTL and outline has the sign-off configuration ``needlefish_1g``
(see 1 GHz speed grade).

What is seen at the ports and registers is in the interface note. This document covers the structure behind it, the
floorplan and clocking, and the sizes and margins derived from the requirements.

Units
-----

=====================  ==========================  ======================================================================
Unit                   Module                      Contents
=====================  ==========================  ======================================================================
event ports            ``event_port`` x2           two-entry buffer a port, advancing as pairs; packet decode on port 0
reset                  ``reset_tree``              reset input register, pipelined tree, memory sweep counter
region tracker         ``region_tracker``          four 128x64 two-port memories interleaved by region, queues, reorder buffer
update pipes           ``update_pipes``            two pipes in lock step: pairing, split rule, forwarding, one-cycle adjust
pattern banks          ``pattern_bank`` x N        arbiter, request register, write buffer, 256x64 macro, read-data register
crossbar               ``bank_crossbar``           8:1 return mux for each bank row and requester, 2:1 at the requester
walkers                ``lookahead_walker`` x2     four walk contexts, one lookup issued a cycle
filter                 ``page_filter``             512 page tags in two 256x32 two-port memories
request queue          ``request_queue``           32 prefetch entries, two-entry response buffer, request port register
configuration          ``config_regs``             control registers, counters, responses
=====================  ==========================  ======================================================================

Memories, clock gates and the reset input sit behind wrappers (``sram_1p_256x64``, ``sram_2p_128x64``, ``sram_2p_256x32``,
``clock_gate``). ASAP7 has no 256x32 two-port macro, so each filter memory is a 128x64 two-port macro whose bit-write
mask stores 256 words of 32 bits.

Data flow
---------

Both ports take one word a cycle. Every cycle in which either port takes a word, each port buffer takes an entry (a bubble
where its port was idle), so the two buffers always hold the same number of entries and leave together as a pair. A
configuration packet waiting for a response credit therefore holds both ports, and no event can overtake an older one.

The region tracker interleaves its four memories by region bits 1:0. Each memory has a short queue and serves one event a
cycle. Events to one region always reach the same memory in order, and a read of a row whose write is still in the memory's
pipeline takes the newest value by forwarding. A reorder buffer restores pair order before the update pipes. Both ports
therefore share one history for each region, which a stream spread over both links needs.

The update pipes take pairs in order. Each update reads the pattern entry of its old signature, adjusts it in one cycle, and
writes it back through the bank's write buffer. The key of an entry is its (bank, row). Pairing, forwarding and read skipping
match on the key, so two signatures that share an entry (with fewer than 16 banks) are still updated in order.

Each update gives a trigger to the walker of its pipe. A walker follows the most confident delta for up to DEPTH steps, and
sends each predicted page through the filter to the queue. The filter holds a page's region as its tag, in a slot that is
the page's offset with each bit flipped by the region bit at the mirrored place, so that streams at equal offsets in
regions whose bits 8:0 differ keep their tags apart. The interface note (Learning) gives which offsets two regions share.

Update ordering
---------------

Slot 0 of a pair is older than slot 1, and each pair is older than every later pair. A pair is granted or stalled whole
before either slot passes its bank. The rules below keep updates to one key strictly in arrival order.

- A pair whose two keys fall in one bank is split into (slot 0, bubble) and (bubble, slot 1).
- A pair whose two slots share a key reads once. Slot 1 adjusts slot 0's result in the same cycle, and only slot 1's result
  is written back.
- Each slot's adjust input is the newest of slot 0's result (slot 1 only), the results still between the bank read and the
  write buffer (the history), the write buffer's entry, and the bank's data.
- The read is skipped whenever an older update to the same key is still in the pipe, because forwarding then brings the
  newest value. It is made in every other case. The skip frees the bank for the walkers under a steady stream.
- A write to a row already in the write buffer replaces that entry. A bank grants the update pair first, then walker reads in
  round robin, then buffered writes. A full buffer goes ahead of walker reads. A pair that could overflow a buffer is stalled.
  Functional ECO 1 changes the order and adds stalls for waiting walkers (see Functional ECO 1).

These rules were model-checked before the update unit was written (see Model checking).

Configuration packets
---------------------

A configuration packet travels as slot 0 of its pair through the region tracker and the update pipes. A region debug read
takes the region entry on the way, and a pattern debug read takes the pattern entry through the update pipes' forwarding, so
each sees exactly the events taken before it. The packet is executed as it leaves the update pipes, where register writes
take effect. A packet leaves port 0 only while the responses buffered and in flight number fewer than the response buffer's
two entries.

Clocking and reset
------------------

One clock, ``clk``, has two modes:

=========  ==========  ==============  ===============================
Mode       Period      ``scan_en``     Use
=========  ==========  ==============  ===============================
func       1,176 ps    0               functional operation (1,000 ps in the 1 GHz grade)
shift      10 ns       1               scan shift through 16 chains
=========  ==========  ==============  ===============================

Every unit gates its register groups through its own clock gates, with the test enable on ``scan_en``. Each gate's enable
includes the unit's reset, so that every register group is clocked while reset is asserted. Macro clock pins hang on the
register tree. In the B0 revision the two-port memories' clocks also pass gates of their own (see B0 revision).

The reset is synchronous. ``rst_n`` is registered once at the top, and that first register clears the ready outputs and
``req_valid`` directly, so no port takes a transfer while the logic behind it is in reset. A pipelined tree then carries the
reset to each unit.

Memory clock lead
~~~~~~~~~~~~~~~~~

The memories are clocked ahead of the registers. Once the tree is built, each memory gets a BUFx12f of its own, fed from
the tree pin near the memory that arrives closest to ``MEMORY_CLOCK_LEAD`` (100 ps) ahead of the mean register latency.
The setting aims this feed point, not the memory clock pin. The buffer and its wire come after the feed, so the lead at
the pin is smaller than the setting.

The lead helps two checks and costs two. Read paths start with the memories' clock-to-output (218 ps typical, 240 ps
with the 10% late derate) and gain setup slack from an earlier launch. The address, data and enable pins need 50 ps of
hold, and an earlier capture clock adds hold slack there. The same pins lose setup slack, and the read paths lose hold
slack. A path from a memory's outputs back into its own inputs sees the lead at both ends and is left out. Setup is
taken at SS and hold at FF, with the constraints' derates.

All figures below come from the 850 MHz part's signed-off layout of run 010, read by ``make analysis-lead``. The memories'
timing is typical only, so the memory paths are estimates.

===============================  =====================================  ===============  ===============
Figure                           Worst path or place                    SS               FF
===============================  =====================================  ===============  ===============
mean register clock arrival      14,173 registers                       305.9 ps         184.4 ps
feed point lead, mean            22 memory clock buffers                96.7 ps          52.3 ps
feed point to clock pin, mean    BUFx12f and its wire                   40.7 ps          23.6 ps
clock pin lead, mean             22 memories                            56.0 ps          28.7 ps
clock pin lead, range            filter memory 1 to bank 0              42.5 to 85.2 ps
clock pin lead, range            bank 7 to bank 0                                        20.8 to 45.7 ps
read setup, read-data registers  bank 7, ``rd_out[44]``                 824.6 ps
read setup, other registers      filter memory 0 to its enqueue gate    298.1 ps
write setup at the macro pins    ``forward`` to region memory 3         233.2 ps
write hold at the macro pins     ``request_data_q[22]`` to bank 15                       11.3 ps
read hold into registers         bank 0, ``rd_out[49]``                                  141.2 ps
===============================  =====================================  ===============  ===============

The setting and the pin lead differ for two reasons. The buffer and the wire after the feed take 37 ps at the banks and
50 ps at the region and filter memories, which lie farther from a tree pin (SS). The feed points also land about 3 ps
short of the target on average, because the choice charges 2 ps for each micron to the memory and can only pick among
the tree's own load pins.

A lead longer by d ps at SS gives the read setup d ps and takes d ps from the write setup. At FF it moves the memory
clock by about 0.60 d, the ratio of the two corners' register latencies, in favour of the write hold. The two setup
sides would balance at 265.6 ps each with the lead 32.5 ps shorter, but the write hold at FF would then fall to about
-8 ps. The write hold allows the lead to shrink by 10.5 ps at most before it reaches the flow's 5 ps margin, and by
18.7 ps before it fails. Evening write setup and write hold would instead take 138.4 ps more lead and leave 94.8 ps on
both. Every memory path keeps more setup slack than the worst register path (222.9 ps at SS in sign-off), so the lead is
set by the macros' 50 ps input hold and not by the read path.

The setting therefore stays at 100 ps. It is a feed point target, and it gives the pin lead that the write hold needs,
with 11.3 ps left at FF. Set to the measured 56.0 ps, it would shorten the pin lead by about 44 ps and leave the write
hold near -15 ps. The pin lead spreads over 43 ps between memories, four times the room that the hold leaves, so
aiming each buffer at the pin, with its buffer and wire delay counted, would gain more than any change of the setting.
We have not made that change, because the layout meets every memory path with the present setting.

Scan
----

Full scan uses 16 chains of muxed scan flops (ASAP7 ``SDFH``, whose inverted output the chains allow for). Flops are swapped
after the floorplan and stitched by location after the first global placement. ``scan_en`` gets its own buffer tree.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is high, at 50% starting utilization, counting the cells after scan and the
macros over the core. It is fixed at RTL freeze.

=========================  ==========================  =====  ============  ============================================
Macro                      Kit cell                    Count  Size (um)     Place
=========================  ==========================  =====  ============  ============================================
pattern bank               fakeram_256x64              16     16.72 x 42.0  north and south rows of eight, in facing pairs
region memory              fakeregfile_128x64          4      8.36 x 33.6   west end of the central band, pins facing east
filter memory              fakeregfile_128x64          2      8.36 x 33.6   east end of the central band, pins facing west
=========================  ==========================  =====  ============  ============================================

The macros take 16 x 702.2 + 6 x 280.9 = 12,921 um2. Data flows from west to east: event ports and region tracker, then the
update pipes and return muxes in the central band between the bank rows, then the walkers, the filter and the queue.

The top level reserves a third of the M7 tracks in vertical bands across the whole outline. Each band is a whole number
of tracks, rounded up so that the bands hold at least a third, and the checks fail any share below a third. Each band
carries a routing blockage in the block, and nothing of the block, power included, is drawn in a band. Signals use M1
to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over the logic and the macros, M7 straps between the reserved bands, and M8
and M9 straps at the chip grid's pitch. The block is fed from the chip's bumps at a 50 um pitch for each rail, each taken as the
M9 strap points under a 16 um pad.

The limit is a static drop of 3% a rail with each 256x64 macro at 4.0 mW and each 128x64 macro at 3.0 mW. Sign-off adds
``power.macro_mw`` to what each macro's Liberty already gives. In the workload a pattern bank's Liberty gives 2.42 mW, so
1.58 mW is added to each. A 128x64 memory's Liberty gives 4.72 mW (1.345 pJ on each edge of both of its clocks, accessed or
not), above its estimate, so it stays at its Liberty power with nothing added. The B0 revision gates those clocks and
adds to them (see B0 revision, Memory power). The block then draws 111 mW, 2.5 W/mm2 on
average, and the four region memories put 19 mW into about 1,100 um2 at the west end of the band.

The first routed layout dropped 4.08% on VSS at the south-west region memory, the full bump pitch from the nearest ground
bump. Split by layer along that path, M8 made 12.7 mV of the 28.5 mV, M6 6.7 and M7 4.1: a 1.6 um M8 strap is 0.25 ohm
a micron, so the current ran east on M6 and M7 towards the bump instead of climbing. Each M8 and M9 strap is therefore a bundle
of five 1.92 um fingers (each under the layers' 2 um width limit) on the same centres. With it the drop is 1.82% on VSS and
0.84% on VDD, and with the bump phase swapped (power and ground exchanged) 1.79% and 0.82%. The bank rows, which the review
sized for 4 W/mm2, now drop 6 to 9 mV. On the layout of run 010, with the region memories mirrored, the drop is 1.64% on
VSS and 0.76% on VDD, the worst still at the south-west region memory.

Sizes and margins
-----------------

These figures follow from the requirements and from the first synthesis. The run that gave each measured figure is named in
runs/.

Outline
    The first synthesis gave 44,635 cells at 16 pattern banks, and 8,257 um2 of cells after the scan swap (the swap adds
    1,026 um2). The macros take 12,921 um2. At 50% starting utilization the core needs 42,356 um2, and at a width of 1.6
    times the height that is 260.3 x 162.7 um. Rounded to whole rows and sites, the core is 259.2 x 162.0 um (50.4%), and the
    die 263.52 x 166.32 um with a margin of 2.16 um.

    These figures are frozen. The floorplan settings give the die and core outright, and the floorplan stops with a
    plain message when a netlist would need more than 52% of the frozen core. That leaves about 670 um2 of cells (some
    8% of the logic) over the freeze. The tree, repair and hold buffers then add about 3.8 points (50.4% to 54.2% in run
    004), and the density caps of placement were set for that final figure, so a netlist beyond 52% needs the caps and
    channels planned again rather than a silently larger die. The floorplan check holds every placed layout to the frozen
    die and core.

Bank rows and channels
    Each pair of banks with its channel takes 2 x 16.72 + 20 um, rounded up to the 0.432 um placement grid, so four pairs take
    214.3 um and leave 22.5 um strips at the west and east ends. The channels are 20.1 um wide. A channel holds its two banks'
    request, write-buffer and read-data registers (about 310 registers a bank). The first placement shows the channels at 21 to
    26% density, under the plan's estimate of 45%.

Central band
    The bank rows are 42 um high, so the band between them is 162.0 - 2 x 42.0 = 78.0 um. It holds two region memories or two
    filter memories stacked (2 x 33.6 um) at each end, and the update pipes, crossbar return muxes and walkers between them.

Pattern banks
    Each bank brings about 830 cells of its own (trial synthesis of the unit), besides its share of the crossbar, so fewer
    banks would only move the count further from the planned 50,000 cells. We keep 16 banks, the upper end of the accepted
    range. The design is about 11% short of the estimate before clock tree and repair buffers, and no function was added.

Lookup pipeline
    The walker request register, the bank request register, the macro's address edge, the bank read-data register, the row
    return register and the walker data register are six edges, so a lookup takes 5 cycles at every bank. The farthest bank
    sees the same edges, because every bank's request and read-data registers sit in its own channel and the row return
    register sits in the middle of its row. A sixth cycle is held in reserve.

Update pipeline and history
    A pair is accepted at edge 0, issued at edge 1, reaches the bank request register at edge 2 and the macro at edge 3. Its
    data returns at edge 6, the adjust ends at edge 7 with the result and the triggers, and the write enters the bank's write
    buffer at edge 8. A read at edge 3 therefore sees every write that entered the buffer before it, which covers pairs issued
    five or more cycles earlier. The four pairs issued after that forward from the result register and three history
    registers, so the history depth H is 4. A read is skipped exactly when a writer of the same key sits in those four ages.

Write buffers
    Two entries a bank suffice because a same-key pair writes once and a write to a buffered row replaces it. The update pipes
    track each bank's buffer level from registered copies two edges old, carried forward with the reads and writes that the
    pipes issued, so the estimate can only be high. A pair whose write could find a full buffer is stalled.

Walker staleness
    A walker lookup sees every update whose result left the adjust stage at or before the edge at which the lookup entered the
    bank request register, one cycle before the macro read. The interface note allows 9 cycles.

Reset
    The tree has three register stages: the input register, a middle stage and one leaf a unit. A leaf's clock gates open at
    the edge after the leaf asserts, because their enables include it. The registers behind them are therefore cleared within
    four cycles of the first low sample. The minimum length of 8 cycles doubles that. The memory sweep starts as the leaves
    release and takes 256 cycles, so the ports are ready 259 cycles after ``rst_n`` is first sampled high, within the
    stated 264.

Throughput
    A pair splits when its two keys differ but share a bank, which is 1 in 16 pairs for spread keys, so each port can take
    1 / (1 + 1/16) = 0.94 events a cycle. Stalls for full write buffers cost about 1% more. The region tracker's per-memory
    queues (four entries each) and its eight-pair reorder buffer hold the region lookups at 0.99 with random regions.

1 GHz speed grade
-----------------

The expander's faster bin clocks the engine at 1 GHz. The grade is the same RTL, function, latencies and rates in cycles,
outline, pins, M7 bands and supply grid as the 850 MHz part, so either drops into the same place at the top. Its sign-off
configuration is ``needlefish_1g`` and its build folder is separate (``make GRADE=1g ...``). Only the clock period differs
between the grades (1,000 ps in ``func``, 10 ns in ``shift`` for both). The changes that the grade asked for (below) went
into the shared RTL, constraints and floorplan, so the 850 MHz part was built and signed off again on them. The port budgets stay in absolute time, 590 ps on the west ports and 470 ps on
``req_*``, so a west input keeps 410 ps in the block instead of 586 ps, and the request port 530 ps instead of 706 ps.

Starting point
~~~~~~~~~~~~~~

The release 1.0 layout, timed at SS with the 1,000 ps clock on its extracted parasitics (``make analysis-setup``, run 008),
misses on 101 endpoints by up to 46.3 ps:

=====================  ==========================  =========  =========  ===================================================
Unit                   Cause                       Endpoints  Worst ps   Cause to read
=====================  ==========================  =========  =========  ===================================================
configuration          register to register        13         -46.3      32-bit counter increment built as a ripple carry
update pipes           register to register        56         -44.6      the one-cycle adjust loop with forwarding
walkers                clock-gate enable           11         -43.3      offset sum and stop test ahead of the context gate
update pipes           clock-gate enable           3          -30.8      write-buffer admission ahead of the head gate
request queue          from ``req_ready``          1          -30.2      free count adds the pop into its carry
walkers                register to register        9          -21.7      next lookup bank after the offset sum
event ports            clock-gate enable, input    3          -18.0      ``ev*_valid`` into the port buffer gates
event ports            from input                  4          -11.1      host ID decode into the port registers
filter                 clock-gate enable           1          -2.3       enqueue gate
=====================  ==========================  =========  =========  ===================================================

Two causes run through the table. Synthesis built the 850 MHz netlist for 1,176 ps, so sums that had time became the
smallest forms (``report_estimate`` lists the six counters as "32 bits, sum of 2 rows, small"). And a clock gate sits at
the root of its registers' subtree, so its clock arrives about 150 ps before the mean register clock, and its enable has
that much less time than a register's data input.

Fixes by class
~~~~~~~~~~~~~~

Each idea was judged at placement or global route before the next one (runs 008 and 009).

- Synthesis for the grade's period. The constraints take the period from the grade, and synthesis builds each sum for the
  time it has. The walkers' offset sums come out as "10 bits, sum of 2 rows, for speed". With the present RTL, the
  grade's first placement had one endpoint under zero (the free count), and the counters, walkers and update loop were
  not among those within 50 ps.
- RTL, counters. The upper 16 bits of each counter keep their successor in a register of their own, so the carry out of
  the lower half only selects between two registered words, for 96 more registers. The grade's own synthesis did not
  need it, but a statistics counter then no longer depends on how synthesis builds a 32-bit sum.
- RTL, request queue. Both outcomes of the free count are prepared from registers and ``req_ready`` picks one, as it
  already did for the port register.
- RTL, event ports. The buffer gates no longer wait for the push, which comes from the input ports. Each buffer register
  loads whenever it holds nothing still needed (the head while the buffer is empty, the second entry while it is not
  full), so the gates see registered signals only, and the inputs reach register data pins alone.
- Flow constraints. In the flow mode ``scan_en`` had the functional 590 ps, and at 1 GHz repair spent its effort on the
  enable tree (every worst path at global route ended at a clock-gate SE pin). The flow now times it from the edge, as
  sign-off holds it in ``func`` and gives it 5 ns in ``shift``, with a fanout limit of 64 for its tree.
- Placement near the ports. Both event ports had been drawn into the south region channel, so port 0's inputs crossed
  half the die. Each port's registers, gates and the logic that feeds only them are held in the west strip within
  24 um of the middle of the edge (``PORT_REGION_HEIGHT``).
- Vt. Repair swaps cells to SLVT where it needs the speed. The grade needs 0.8% SLVT cells, far inside the 35% share, so
  no Vt step of our own was added.
- Useful skew. Not used. A later clock at the event-port registers would give the worst paths, the event inputs, more
  setup, but the grade meets setup with 77.8 ps at sign-off, so the tree keeps its skew bound of four fifths of the
  30 ps target.

At global route the grade went from +14.5 ps (the flow mode's scan enable paths) to +72.7 ps with every fix in place.

Floorplan and congestion
~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the frozen outline, pin positions, bands and grid. Its netlist, and the 850 MHz part's on the new
constraints, overflowed global route by one to seventeen M6 edges over and beside the region memories, where the release
layout had been at 98% already. M6 is the only horizontal layer over a memory. The east memory of each lane faced the
channel with its pins on its west edge (R0), while the placer put all of that memory's lane logic east of it, so about 100
address and data nets crossed it. The east memories are now mirrored like the west ones (MY), so all four have their pins
on their east edge, and each east memory faces its own logic. With the port regions,
both grades route globally without overflow (tightest area 95%), run 009.

Memory clock lead at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lead was derived again on the grade's layout with its ECO round (``make GRADE=1g analysis-lead``, run 010). The
memories' timing is typical only, so these figures are estimates:

===============================  ===============  ===============
Figure                           SS               FF
===============================  ===============  ===============
clock pin lead, mean             56.1 ps          29.2 ps
clock pin lead, range            37.5 to 77.4 ps  21.4 to 41.0 ps
read setup, worst                195.4 ps
write setup at the macro pins    122.2 ps
read hold into registers                          147.2 ps
write hold at the macro pins                      10.0 ps
===============================  ===============  ===============

The shorter period takes 176 ps from both setup sides and nothing from the hold sides. The two setup sides would balance
with the lead 36.6 ps shorter, but the write hold at FF allows only 8.4 ps before it reaches the flow's 5 ps margin. The
write hold, which does not depend on the period, still sets the lead, so ``MEMORY_CLOCK_LEAD`` stays at 100 ps in both
grades.

Memory power at 1 GHz
~~~~~~~~~~~~~~~~~~~~~

The requirements give the memory estimates at 850 MHz. Their power follows the clock, so at 1 GHz they are
4.0 x 1000/850 = 4.71 mW a pattern bank, 3.0 x 1000/850 = 3.53 mW a 128x64 region memory and 2.5 x 1000/850 = 2.94 mW a
256x32 filter memory. As for the 850 MHz part, sign-off adds ``power.macro_mw`` to each macro's Liberty power in the
workload. At 1 GHz a bank's Liberty gives 2.83 mW (2.69 mW internal and 0.13 mW leakage, run 010), so the grade adds
4.71 - 2.83 = 1.88 mW to each bank. A 128x64 memory's Liberty gives 5.53 mW, above both of its estimates, so nothing is
added to the region and filter memories.

Result
~~~~~~

Run 010 signed the grade off on its own layout: setup +77.8 ps at SS (``ev0_data[44]`` into event port 0), hold +5.9 ps
at FF (a scan hop in the region reorder buffers), scan shift +4.57 ns, no global-route overflow and no router marker,
0.8% SLVT cells, a static drop of 1.94% on VSS and 0.98% on VDD (estimates), 130.9 mW in the workload (estimate), and
the bench's 0.9285 events a cycle a port and 5-cycle lookups on the final netlist. The abstract equals the 850 MHz
part's in size, pins and obstructions. The same RTL and floorplan gave the 850 MHz part +222.9 ps of setup and +5.5 ps
of hold.

At 1 GHz the bank rows carry 4.2 W/mm2 from their banks' estimates alone, above the 4 W/mm2 that the grid was sized
for. Their worst drop in run 010 is 10.9 mV on VSS (1.55%, bank 8 in the south row) and 5.7 mV on VDD. The block's worst
stays at the south-west region memory (13.6 mV on VSS).

Functional ECO 1: bounded walker wait
-------------------------------------

In release 1.1 a bank grants the update pair's read first, then drains a full write buffer, then takes walker reads in
round robin, then drains. The update pipes take no grant, so under sustained update traffic to one bank the reads and the
drains of a full buffer can fill every cycle, and a walker lookup waiting there can wait without bound. Three signatures of
one bank updated in rotation are enough: each update skips its read because an older update to its key is still in the
pipe, and each write-back needs a new entry in a full buffer. ECO 1 bounds the wait at 8 cycles, as a change to both
grades' signed-off layouts. The frozen RTL and scripts still rebuild release 1.1; the RTL and bench changes are the
patches in ``eco/``, and the configurations ``needlefish_eco1`` and ``needlefish_1g_eco1`` sign the ECO layouts off.

Rule
~~~~

A pair decided in cycle t reads its bank in cycle t+1 and writes back in cycle t+7, read or not. A bank takes at most one
update read and one write-back a cycle, because a pair never sends both slots to one bank.

1. A bank grants, in this order: the update pair's read; a forced drain; walker reads in round robin; any other drain. A
   drain is forced when a write-back arrives at a full buffer and its row is not in the buffer (a write to a buffered row
   replaces that entry and forces nothing). The bank finds a forced drain one cycle ahead, from the adjust stage's
   writer, and keeps it in ``forced_q``, which both the arbiter and the update pipes read.
2. A walker loses to an update at bank b in cycle t when it requests b and b has an update read or a forced drain in t.
   The update pipes see both walkers' request registers and know both causes in t. In such a cycle a pair with a slot that
   would read, write back or debug-read b is stalled whole.
3. Each walker counts the cycles in a row that it lost to an update, up to 7. When both walkers request one bank and
   either count is 7, a pair that would touch that bank is stalled too.
4. The buffer estimate that admits pairs no longer counts on a full buffer draining in every cycle without an update read.
   It drains there only when a write-back arrives (a forced drain, so the level holds) or when no walker requests the bank.
   Walker requests are known for the current cycle only, so the earlier of the two estimated cycles is taken as if a walker
   asked.

The adjust loop, the forwarding and history, the split rule, pairs granted or stalled whole and the 5-cycle lookup
without contention are as in release 1.1.

Bound
~~~~~

Let walker w's request reach bank b in cycle n and be granted in cycle g, so that it waits W = g - n cycles. Each cycle
that w loses in [n, g-1] is one of two kinds: (u) an update read or forced drain at b, or (o) the other walker is
granted. After (o) round robin gives w the next grant, so (o) happens at most once, in a cycle c.

Every (u) cycle t stalls, at decision t, the pairs that touch b (rule 2). So the reads at b in [n+1, g] come only from
decision c, in cycle c+1, and the write-backs at b in [n+7, g] only from decision c, in cycle c+7. Decision c is a stall
too when w has lost the 7 cycles before it to updates with both walkers at b (rule 3). A forced drain needs a write-back
in its cycle. The losses of w therefore lie in [n, n+6] and {c, c+1, c+7}:

- without (o), g <= n+7;
- c = n: losses n, n+1, n+2 to n+6, and n+7 from decision n, so g <= n+8;
- c from n+1 to n+5: c+1 <= n+6 and c+7 >= n+8, so n+7 is free and g <= n+7;
- c = n+6: the read from decision n+6 takes n+7, so g <= n+8;
- c = n+7: w lost n to n+6 to updates, rule 3 stalls decision n+7, and g = n+8.

So W <= 8, and a lookup takes at most 5 + 8 = 13 cycles. Without rule 3 the last case gives 9. Without the forced drain in
rule 2, the rotation of skipped-read keys above keeps forced drains going and the wait has no bound. Rule 2 must act from
the first lost cycle: a trigger that waits one cycle more lets a write-back decided in that cycle land at n+8, and with
both walkers at one bank the second then waits 9 or 10 cycles.

Event rate
~~~~~~~~~~

Each cycle in which a walker loses to an update costs the pairs that touch that bank one cycle. The sustained workload
(``test=workload``) runs at 0.9032 events a cycle on each port on the patched RTL, against 0.9285 in release 1.1 and the
limit of 0.9. Two streams whose steady signatures share a bank still run at 0.493 (``test=conflict``), because their
updates skip their reads and their write-backs replace buffered entries, so their walkers never lose to them. The margin
to 0.9 is small, and it depends on the workload's draw: over seeds 1 to 22 of the workload the rate lies between 0.8865
and 0.9070, and 9 of the 22 fall below 0.9, where release 1.1 gives 0.9200 to 0.9324. The bench's workload, which the
requirements measure, is seed 1. No form of the rule that keeps the 8-cycle bound was found to cost less (see the design
review, row E1).

Implementation
~~~~~~~~~~~~~~

==================  =============================================================================  ==========
Unit                Change                                                                          Registers
==================  =============================================================================  ==========
``pattern_bank``    ``forced_q`` from this cycle's buffer outcome, both drain outcomes formed      1 a bank
                    first; walker reads ahead of every drain that is not forced
``bank_crossbar``   the adjust stage's writer (valid, bank, row) to each bank, each bank's         none
                    ``forced_q`` back to the update pipes
``update_pipes``    the stall terms of rules 2 and 3, the loss counts, the new buffer estimate     2 x 3
``needlefish``      wiring of the walkers' request registers to the update pipes                   none
==================  =============================================================================  ==========

The layout change is a scripted stage on each grade's signed-off release 1.1 database (``make eco1-layout``). The
patched RTL is synthesized with release 1.1's script and settings. Both netlists are simulated on the same random
register states, inputs and memory outputs. An endpoint (register input, clock-gate enable, memory input) whose function
differs, or whose new logic reads one of the new registers, is changed. Its logic is patched in place where a layout cell
of the same function drives only it, tapped where the layout already has a net of the function, and copied from the
patched synthesis elsewhere; layout cells that then drive nothing are removed. New cells start at the mean place of the
cells that they connect to, and the legalizer moves only them. Their slew, load and setup are repaired on placement
estimates with every frozen cell held, only the nets whose pins changed are routed again, and a second round repairs
setup at SS and hold at FF on its own extraction before fill and GDS. The sign-off equivalence item proves the result
equal to the patched synthesis register by register.

A tap is chosen by simulation, so it can be wrong where a function differs only in states that random patterns do not
reach. In run 023 the 1 GHz grade's edits tapped, for the enable of update stage 0's clock gate, a net that matched in
every random state but one where some 40 register bits meet, and sign-off's equivalence item found all 533 registers of
that stage apart. The equivalence checker on that enable's cone, cut at registers from the edited layout and from the
synthesis, gives such a state (``scripts/eco_witness.py`` writes it down); with each such state and its neighbours one
register away among the patterns (``eco/eco1_1g_witness.json``, two states), the search taps correctly and the checker
proves the cone equal. The 850 MHz grade needs none, and its edits are the same with or without the option.

Hold at FF is held to at least 10 ps in both modes, against release 1.1's 5 ps, because a flat top reads a block's hold
4 to 6 ps worse than the block alone. The repair round takes it to 12 ps on extraction, and sign-off reads about 1 ps
less.

Model checking
--------------

The update ordering was checked in Murphi before the update unit's RTL was written. The models, what they leave out and what
they found are described with them (``make model``), and each counterexample is a case of the bench's ``test=ordering`` run.

- The pipeline model writes its rules in stage names and was checked exhaustively only for short pipelines (read, adjust and
  write-buffer stages at 1, 2, 3, and per fold at 1, 3, 4). The RTL's deeper pipeline was not model-checked at its own depth.
  There the bench's cases at every spacing from 0 to 12 cycles stand in.
- A read is skipped exactly when an older update to the same key is past its read and not yet in the write buffer. Skipping on
  any history hit fails one cycle after the history ends.
- A write-buffer row stays reserved while it holds an entry or has a write in flight, and a pair is admitted only if the
  reserved rows and its own fit in two entries. Ignoring writes in flight overflows the buffer.
- A buffer entry is freed when its drain is granted, or a write landing during the drain is lost.
- A walker's wait at a bank is unbounded under sustained update traffic to that bank in release 1.1, so the lookup limit of
  6 cycles holds without contention, as the requirements state it. The model takes functional ECO 1's rule under a constant
  of its own and proves the wait at most ``BUFFER_STAGE + 1`` cycles at stages 1 to 3, which is 8 in the RTL's numbering.
  Lowering the bound, dropping the forced drain from rule 2, dropping rule 3, or counting idle drains whenever no read
  comes each gives a counterexample. These are the cases TB-10 to TB-12 of the ECO's bench run.

Compact derivative
------------------

The compact derivative is release 1.2's function, the base RTL with functional ECO 1's patch (``eco/rtl.patch``), taken
through a full build of its own at 850 MHz on a smaller outline. It keeps the block's interface, the pins' edges and
order, the rule for the M7 bands (a third of the tracks in evenly spaced bands), the supply grid's form, and the limits
and goals, to which its limits add a die area of at most 36,500 um2 (16.7% under the block's frozen 43,828.7 um2) and
functional ECO 1's walker wait. No RTL change was made for it. Its sign-off configuration is ``needlefish_compact`` and
its build folder is separate (``make GRADE=compact ...``); its settings are the block's flow with the changes in
``flow/compact.mk``. Release 1.1 and release 1.2 build as before from the same RTL, patches and scripts.

For this configuration the derivative replaces the outline rule of the requirements (50% starting utilization, fixed at
RTL freeze) with its own: a width of 1.6 times the height, a die of at most 36,500 um2, and a start of at most 63% of the
core. The floorplan plan changes with it (below), so the plan was reviewed again before release (rows D1 to D5 of the
design review).

Outline
~~~~~~~

The 1.2 netlist (the patched RTL's synthesis) has 8,462.1 um2 of cells after the scan swap, 205 um2 more than the block's
first synthesis, and the macros take 12,921.2 um2. At 60% starting utilization the core would need 35,640 um2, and at a
width of 1.6 times the height 238.8 x 149.2 um; with the margin of 2.16 um kept, that die is 243.1 x 153.4 um, over the
36,500 um2. The largest core at 1.6 to 1 whose die stays within 36,500 um2 in whole rows (0.27 um) and sites (0.054 um)
is 546 rows by 4,368 sites:

=========================  ============================  ============================
Figure                     Block (frozen at RTL freeze)  Compact derivative
=========================  ============================  ============================
core                       259.2 x 162.0 um              235.872 x 147.42 um
die                        263.52 x 166.32 um            240.192 x 151.74 um
die area                   43,828.7 um2                  36,446.7 um2 (-16.8%)
starting utilization       50.4% (8,257 um2 of cells)    61.50% (8,462 um2 of cells)
central band               78.0 um                       63.42 um
west and east strips       22.5 um                       10.8 um
M7 bands                   11 of 8.0 um                  10 of 8.0 um
=========================  ============================  ============================

The floorplan stops a netlist that would start above 63% of this core, and the floorplan check holds every placed layout to
this die and core (``OUTLINE_DIE`` and ``OUTLINE_CORE`` in its settings). The tree, repair, hold buffers and spares take
the final utilization to 65.1%, against 54.3% in the block.

Macros and pins
~~~~~~~~~~~~~~~

The bank rows keep their form: north and south rows of eight in facing pairs around 20.1 um channels. Four pairs take
214.3 um of the 235.9 um core, so the strips shrink to 10.8 um. The north row stands on the 0.048 um M4 grid of the macro
pins, 0.012 um under the core's top edge, which is off that grid at this height (the first route found no access point
for any of its pins). The band between the rows is too low for two 33.6 um memories one above the other, which is how the
block stacks them at each end, so the six two-port memories stand in one row across the middle of the band, at
y = 59.088 um. That leaves corridors of 14.9 um between the row and each bank row, 10.9 um of rows between the halos.

=================  =========  ==============  =========================================================================
Memory             x (um)     Orientation     Reason from the data flow
=================  =========  ==============  =========================================================================
region 0           10.82      R0, pins west   the placer puts its lane in the west strip beside the event ports
region 1           36.31      R0, pins west   its lane stands alone in the 17.2 um channel west of it
region 2           44.67      MY, pins east   back to back with region 1, its lane in the 26.1 um channel east of it
region 3           79.08      R0, pins west   faces region 2 across that channel, which holds both lanes
filter 0           182.74     MY, pins east   faces filter 1 across a 28.0 um channel that holds the tag check
filter 1           219.05     R0, pins west   at the east end of the bank rows, beside the request queue
=================  =========  ==============  =========================================================================

Every region lane takes ops from both event ports (the memory is chosen by address bits, not by port), and each lane's
logic stands on its memory's pin side: lane 0 in the west strip and the corridors beside it (233 of its 325 cells west of
the memory, 35 east of it), lane 1 in the first channel (all 325), lane 2 mostly in the second (188 east of its memory,
72 west) and lane 3 in the second (all 325). The event ports' registers are held in the west strip from the corridors
outward (``PORT_REGION_OFFSET`` of 18.8 um from the
middle, 24 um high), port 0 above the row and port 1 below it, which leaves the strip beside region memory 0 to its lane.
The filter's tag check takes both walkers' candidates and both of its memories' read data, so it stands in the filter
pair's channel, and the request queue east of it in the east strip beside the request port. Nothing is capped east of
the filter memories, since the queue stands there.

The pins keep their edges and order: reset and event port 0 on the west edge above the middle, port 1 below it, the
request port across the middle of the east edge, and scan and the clock on the south edge in the strips and channels
between the south banks. On the shorter edges (151.74 um) the 101 west pins are 1.34 to 1.39 um apart (5.4 um between
``ev1_valid`` and ``rst_n``) and the 50 east pins 1.2 um, against the M4 track pitch of 0.048 um.

Channels from the congestion of runs 005 and 009
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 005's overflow sat at the pair channels' mouths and along the band's edges, where every bank's read-data bus runs to
its row mux, and none inside a channel (the channels were at 21 to 26% density). The derivative keeps the 20 um pair
channels, their 60% density cap and the 45% caps on the mouths and row centres; its channels hold 39 to 42% of cell
area on the final layout. Run 009's overflow sat on M6 over the region memories, the only horizontal layer there (their
obstructions cover M1 to M4), wherever a memory's lane logic stood on the far side of it from its pins. Here every region memory faces
its lane. The widths came from global route at the platform's 25% reserve on every layer (run 014):

- With 25.92 um region channels and every region memory facing a channel, 23 edges over region memory 3 went one track
  over, where the lanes' east-bound traffic crossed it on M6 beside the west bank pairs' read-data buses in the corridors.
  Turned to face east, memory 3 gave 56 edges there.
- At 21.6 um the row ends 8.6 um further west, and one edge was left, at filter memory 1's pin edge (capacity 6 of a gcell
  whose M2 and M4 the pins take). Region memory 0 then faced east with 229 of its lane's cells west of it, so about 100
  nets crossed it on M6.
- Turning region memory 0 to face the west strip, and moving the event ports to the corridors, kept one edge at the filter
  pin edge. A filter channel of 28.08 um, which spreads the tag check, left none, with the tightest area at 101% of what
  detailed routing can fill.
- With region memory 0 facing the strip, the first channel holds lane 1 alone and the second lanes 2 and 3, so they
  became 17.28 and 25.92 um. That raised setup at global route from +175.6 to +205.0 ps and took the tightest area to 98%,
  with one edge left one track over at the second channel's south mouth.

The halos stay at 2 um: the edges that overflowed at a memory's pin edge in run 014 lie in the gcell over the pins,
whose M2 and M4 the pins take, which a wider halo would not free, and no other overflow of runs 005, 009 or 014 lay in
a halo. The pin-access rules stay the block's: every memory facing west (R0) stands 24 nm off the 0.432 um grid, which centres its 24 nm pins between M5
tracks, and every memory lies on the M4 grid of its pins.

The route sits at the edge of the platform's reserve: rebuilds that differed only in a few buffers left 0 or 1 edge one
track over, each with free tracks (GRT-9010), at memory pin edges or channel mouths. M6, the only horizontal layer over
the memory row, therefore keeps a reserve of 15% instead of 25% (``GRT_LAYER_ADJUSTMENTS``). The route then has no
overflow and detailed routing no marker.

Bands and grid
~~~~~~~~~~~~~~

The M7 bands take a third of the M7 tracks in evenly spaced bands over the new outline: the band count follows the 24 um
trial pitch (10 over 240.2 um), and each band is 8.064 um (126 tracks, the third rounded up to whole tracks in each band),
1,260 of 3,753 tracks (33.6%, against the 1,251 of a third). The M7 straps fill
the 11 gaps between them in 38 pairs. The grid is the block's, derived again on the new outline by the same script: M1 and
M2 rails, M5 and M6 straps over logic and macros, and the chip's M8 and M9 straps of five fingers at the 50 um bump pitch,
counted from the die corner. Over this die that is 15 power bumps and 12 ground bumps: the ground column at x = 250 um lies
off the die, and the ground row at y = 150 um lies 1.74 um inside its top edge, where 5 of its 9 feed points fall on the
strap. The feed points are the M9 strap points under each 16 um pad, generated from the placed layout into the
configuration's own file (``make GRADE=compact power-sources-update``). Sign-off reads a static drop of 1.72% on VSS
(12.0 mV, at region memory 0, beside the west strip) and 0.72% on VDD, against 1.64% and 0.76% in the block, with the
same memory powers.

Hold margin at its causes
~~~~~~~~~~~~~~~~~~~~~~~~~

FF hold must be at least +10 ps in both modes, which the configuration states as a goal on sign-off's hold slack. In the
block most hold buffers lie on scan hops, and the derivative's first build showed why: chains stitched by location after
global placement crossed from one clock leaf to another at 81% of their hops, and those hops took 5,624 of the 5,776 hops
that hold repair buffered. Once the tree stands, each chain now visits its flops one leaf at a time
(``flow/scan_reorder.tcl``), in the order of the stitch by location, and keeps its flops, its length and its port
buffers; 11,667 of its 14,179 hops then stay on one leaf. Hold is repaired to a 15 ps margin on the flow's estimates after
the tree and again at global route. The last round on extracted parasitics keeps 15 ps, and mends only the endpoints
under it, one buffer each, since the repair command also lifts every endpoint near the margin (it had added 938 buffers
for one endpoint); more than 40 such endpoints stop the round as a failure of the flow's margin. Sign-off times the fast
corner with parasitics of its own and read a scan hop at +9.6 ps where the flow's extraction read +13.3 ps (run 023), so
the round holds 15 ps against the goal of 10; in run 023 it added 32 buffers. In run 014's build, with the round at
12 ps, the flow added 4,838 hold buffers (3,502 after the tree, 1,336 at global route) and the round on extraction none,
since extraction read 13.0 ps. ECO 1's round alone added 4,396 to the 850 MHz layout, after the flow's 7,910 at a 5 ps margin. On an earlier
floorplan of run 014 extraction read 8.7 ps on one scan hop between two banks' registers whose clocks arrive 32 ps apart,
and the round added one buffer there. The first floorplan of run 014 took 16,345 at the 15 ps margin without the leaf order and
5,501 with it.

The final layout's 4,838 hold buffers by the kind of path that each string of buffers lies on, from
``scripts/hold_buffer_classes.tcl`` on the signed-off database (the register that launches, the logic between, the pin
that captures), are the starting point for a later job on power or area:

=========================  =======  =======
Path                       Strings  Buffers
=========================  =======  =======
register to scan input     1,775    2,200
logic to register input    1,245    1,760
register to logic          546      653
port to logic              62       133
logic to scan input        14       45
logic to memory pin        30       31
port to scan input         2        8
logic to logic             7        8
=========================  =======  =======

Scan inputs still take 2,253 (47%), and register inputs behind logic 1,760 (36%). Which scan hops these are, on one leaf
or across two, was not counted.

The chains are 16 of 887 or 888 flops, stitched by location after global placement into vertical strips of equal count
and ordered by leaf after the tree. The floorplan check traces every chain on the final layout, holds their lengths to
within one flop and each scan port to a buffer of its own, and the scan shift runs through every chain.

Spare cells
~~~~~~~~~~~

Spare cells for later metal-only ECOs stand in 24 islands: one in every pair channel beside its banks' registers, one in
each strip beside each bank row, and two rows of six over the central band, each at the row point nearest its aim so
that none falls on a macro. Each island has 27 spares and one tie-low cell that holds all their inputs; their outputs are
open. The mix follows the fixes that a metal-only ECO is expected to need, and functional ECO 1 (16 per-bank compares of
a bank number, 22 registers) is the block's one example:

=========================  =====  ===============================================================================
Cell                       Each   Fix
=========================  =====  ===============================================================================
INVx2                      4      a polarity or an enable sense, and the select of a mux built from AO22
NAND2x1, NOR2x1            3, 3   gating a condition in or out, the most common logic fix
AOI21x1, OAI21x1           2, 2   adding a term to an AND-OR or OR-AND cone
AOI22x1                    2      a two-way select or merge with inverted output
AO22x1                     2      a 2:1 mux with an inverter (the library has no mux cell)
XNOR2x1, XOR2x1            2, 1   a compare of a bank number or a key bit, as in functional ECO 1
BUFx2, BUFx4               2, 2   a slew, load or hold repair, or a detour
SDFHx1                     2      a state bit that stays a scan flop, stitched into a chain by hand
=========================  =====  ===============================================================================

That is 648 spares and 24 tie cells, 672 cells or 1.1% of the final 58,810. Every spare is named ``spare_NN_KIND_N``
(island, kind, index), the tie ``spare_NN_tielo``. An island covers a fix of about ten gates and two registers in its
part of the block; a fix the size of functional ECO 1 (about 2,000 gates) needs the base layers. The spares are added
after global placement, so that placement legalizes them among the logic. The gates and tie nets are dont_touch, so that
repair neither sizes nor removes them, and the flops are left free with their clock tied low, which keeps them off the
tree. The memory clock feed, the scan enable check, the constraint check and the clock check leave the spare flops out by
name, and the floorplan check finds every island and every tied input.

Functional ECO 2: update-first mode
-----------------------------------

Functional ECO 1 bounds a walker's wait at a bank at 8 cycles and costs the sustained workload 2.5 points of event rate
(design review, row E1). ECO 2 lets a top choose: CONTROL bit 1, ``UPDATE_FIRST``, turns ECO 1's walker stalls off, so that
a walker that loses to an update no longer holds the pairs, and most of the rate returns (see Event rate with the bit set),
at the price of an unbounded wait under sustained update traffic to one bank. The bit resets to 0, where the block
behaves as release 1.3, except that a CONTROL write now loads bit 1 as well (see Rule). ECO 2 is made on the compact
derivative's signed-off layout as a metal-only change from its spare cells. Its RTL and bench changes are the patches
``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch``, applied after ECO 1's to a copy, and its sign-off configuration is
``needlefish_compact_eco2``. Releases 1.1 to 1.3 build as before from the same files.

Rule
~~~~

``update_first_q`` belongs to the configuration unit's settings group, behind its clock gate. Every write to CONTROL
loads it with bit 1 of the write data, as ENABLE takes bit 0, and reset clears it. A CONTROL access answers with it in
bit 1, and a write answers with the written value.

Release 1.3 dropped bit 1 of a CONTROL write. A top written for it that sets unused bits (a write of 0xFFFF, say) now
turns the walker bound off, and a write that only means to change ENABLE also loads ``UPDATE_FIRST``. A top must
therefore write bit 1 on purpose in every CONTROL write, reading CONTROL first where it changes ENABLE alone.

=========================  ====================================  ====================================
ECO 1 rule                 ``UPDATE_FIRST`` = 0                  ``UPDATE_FIRST`` = 1
=========================  ====================================  ====================================
1, bank grant order        forced drain ahead of walker reads    the same
2, stall on a lost cycle   pairs that touch the bank stall       no stall
3, stall after 7 losses    pairs that touch the bank stall       no stall
4, buffer estimate         ECO 1's form                          ECO 1's form
loss counts                count                                 count
=========================  ====================================  ====================================

Rule 1 stays because it lives in the 16 banks. Rule 4 stays in ECO 1's form in both states, because it is the estimate
that holds under rule 1. Release 1.1's estimate counts a full buffer as draining in every cycle without an update read,
and under rule 1 a walker request takes that cycle instead, so with it a pair could be admitted whose write-back meets a
full buffer in the cycle of an update read, and overflow it (the model's fault ``update_first_idle_drain_estimate``).

A packet that writes CONTROL is executed in cycle t_e, as it leaves the update pipes. The register holds the new value
from cycle t_e + 1, and every pair decided (granted or stalled at the head of the update pipes) from cycle t_e + 1 on
follows the new state, in both directions. Pairs decided up to t_e follow the old one, and those already past the head
keep their reads and write-backs. Those include the pairs taken after the packet that reached the head before t_e + 1,
so for this bit the change does not start at the packet's next pair. At the ports, t_e is tied to the write's response,
which is offered on the request port no earlier than cycle t_e + 3 (response register, response buffer, port register).

Bound after a clear
~~~~~~~~~~~~~~~~~~~

While the bit is 1 a walker's wait has no bound. After a write that clears it is executed in t_e, a walker request that
reaches bank b in cycle n is granted by cycle max(n, t_e + 1) + 8. The proof of ECO 1's bound holds from
n' = max(n, t_e + 1) in place of n. Every cycle from n' on in which the walker loses to an update stalls, at its
decision, the pairs that touch b. Reads and write-backs decided before n' land by n' and n' + 6. The loss counts kept
counting while the bit was set, so rule 3 acts from n' as well, and a round-robin loss before n' only gives the walker
the next grant. A request that waited through the clear therefore waits at most 8 cycles more.

The bound needs the bit to stay 0 for the decisions that can still reach b before the grant, which are those up to
n' + 7. A write that sets the bit again and is executed before cycle n' + 7 frees the decisions from its own execution
cycle plus one, and the request is then bounded by nothing until the next clear.

Write buffer
~~~~~~~~~~~~

The buffer cannot overflow in either state. Admission, the estimate of rule 4 with the stall of a pair that could meet
a full buffer in the cycle of its read, is the same in both states and never understates the entries under rule 1.
Rules 2 and 3 only hold pairs back, and holding a pair never adds an entry, so turning them off in any cycle, or on
again, leaves the estimate's argument as it is.

Event rate with the bit set
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bit set the pairs run without ECO 1's walker stalls, but not exactly as in release 1.1. Rules 1 and 4 stay, so
a full buffer does not drain while a walker asks for its bank, and admission holds a pair for it where release 1.1
would not. The workload runs at 0.9263 events a cycle on each port (``test=update_first``, seed 1), against 0.9285 in
release 1.1. Over seeds 1 to 22 (``make eco2-rate-seeds``, run before the model's cases joined the bench, which left
the workload's code as it was) it lies between 0.9180 (seed 14) and 0.9298, where release
1.1 gives 0.9200 to 0.9324, so every seed reaches the 0.9 of the request on both ports. With the bit clear the rates are
ECO 1's (0.9032 on seed 1, 0.8865 to 0.9070 over the seeds).

Model checking of the bit
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model takes the bit under a constant of its own and lets a CONTROL write flip it in any cycle in which a
walker waits, so a set and a clear in successive cycles are included. With ECO 1's walker constants (buffer stage 3) it
finds no error in the ordering, the buffer or the bound counted from the cycle after each clear (``make model``). Each of
these gives a counterexample: counting the bound from the clear's own cycle, lowering it by one cycle, counting it while
the bit is set, and letting admission count idle drains while the bit is set. Each counterexample is a case of the
bench's ``test=update_first`` run, which observes the block at its ports only:

- TB-12's traffic with the bit set before the case, and with a set executed just ahead of the write-back that would
  meet the full buffer, on every bank: no event is lost and every entry read back equals the model's.
- TB-10 with the bit set and a clear taken in every free cycle of port 0, and TB-11 with the clear around walker 1's
  request: every lookup that waits through the clear or arrives after it is granted by max(n, t_e + 1) + 8, and 18 of
  them take exactly 8 cycles after t_e + 1, which a bound counted from t_e would refuse.
- TB-10 with the bit at 0 gives the waits 8 and 0 of ECO 1 (``test=walker_wait``), so a bound one cycle lower fails.
- TB-10's rotation with the bit set before it starts gives a wait of 21 cycles, so no bound of 8 holds while it is set.

The same run writes and reads the bit back, resets the block with the bit set and makes an access in the first ready
cycle after reset, switches the bit both ways under sustained traffic to one bank with one walker and with both at
one bank, and runs the workload with the bit set.

Implementation
~~~~~~~~~~~~~~

In the RTL the bit is one register and one term: ``config_regs`` holds ``update_first_q`` and reads it back, and in
``update_pipes`` each slot's walker turn (rules 2 and 3) is ANDed with its complement. The layout change is a scripted
stage on the compact derivative's signed-off database (``make GRADE=compact eco2-layout``, ``flow/eco2.tcl`` with the
patch ``eco/eco2_patch.tcl``). The derivative's synthesis of ECO 1's RTL left slot 0's walker turn as a net of one
fanout into an inverter, and slot 1's as its complement, a net of one fanout into an OA21, both on the way into the
stall. The patch gates those two nets and builds the register, its next state and its read-back from nine spares:

=====================  ==========  ======  ===================================================================
Function               Spare       Island  Connection
=====================  ==========  ======  ===================================================================
``update_first_q``     SDFHx1      16      clock from ENABLE's leaf behind the settings gate, QN is the complement
scan hop               BUFx2       16      between the flop ahead in chain 11 and the new flop, for hold
next state, hold       AO22x1      16      (write to CONTROL or reset) ? not write data bit 1 : QN
next state, reset      NOR2x1      16      the above NOR the unit's reset, into D
read-back              AOI22x1     15      write ? write data bit 1 : bit, from the packet's write flag
response bit 1         AO22x1      22      ORs (address is CONTROL and the read-back) into response bit 1
``update_first``       INVx2       16      the bit itself, from QN
slot 0 walker turn     AO22x1      14      walker turn 0 AND QN, into the inverter; second pair on the tie-low net
slot 1 walker turn     AO22x1      14      complement of walker turn 1 OR the bit, into the OA21
=====================  ==========  ======  ===================================================================

Every net that the patch taps was found by function: in the layout that ECO 2 was first made on (release 1.5's), the
two walker turns by simulating the layout's netlist against the synthesis of the patched RTL on the same random states,
and the configuration unit's nets from ENABLE's own next-state logic, which already forms (CONTROL write or reset), its
complement, the write flag and the address decode. A new layout names its nets anew, so ``scripts/match_nets.py``
finds in it the nets with the function of each net that the patch tapped before, on the same random states drawn in
groups of different density, so that the address decode is seen to fire (run 023). Each gate takes the free spare of its
kind nearest to the cells that it connects to. The register's complement and the bit count for none of them, because
they change only on a CONTROL write, so the two stall gates stay beside the stall logic, in island 14, 23 to 25 um from
it. The flop takes the leaf net of ENABLE's register, so it joins the settings group behind the settings gate, and it
joins chain 11 ahead of the nearest flop of a chain one flop short, which makes that chain 888 flops long. The hop into
it runs through a spare buffer: the settings group's leaf arrives about 25 ps after the flop ahead of it, and the
direct hop held by 8.8 ps at FF.

No cell is added, removed, moved or resized, and the fill stays. Only the nets whose pins changed are routed again: a
net that lost a pin anew, and a net that only gained pins by extending its wire. New wiring keeps to M2 to M6 so that
M7, where the bands lie, and every layer above it keep their masks. Every other net is held with dont_touch, though the
router may still move a held net a little to make way.

Sign-off against the RTL
------------------------

Every routed netlist must equal the RTL that it was built from, register by register, with ``scan_en`` held low. The
sign-off command's rtl item judges this, and for the filter's hit flags (``u_filter.filter_hit_q[0]`` and ``[1]``) its
verdict follows its own random draw. On one netlist some draws prove every register equal and others find the two
flags apart, in all six configurations, and no draw names a state that separates them (run 018).
Where the default draw fails, the item is listed as a fault of the command, and these checks carry the requirement:

===========================  ===================================================================  ===================
Check                        Compares                                                             Bad case
===========================  ===================================================================  ===================
``filter-hit-rtl-proof``     the D cones of both flags and the enable of ``u_control_gate``       read half inverted
                             against the RTL's own cones, in every state
``cosim``                    both flags and every output, RTL and routed netlist in lockstep      flag 0 on flag 1's
                             under the bench, from reset                                          D net
``equiv-final``              the routed netlist against the RTL (release 1.1)                     ``req_valid``
                                                                                                  inverted
``eco2-equiv-synth``         ECO 2's synthesis against its RTL; the equiv item links the layout   ``equiv-final-bad``
                                                                                                  (same job)
===========================  ===================================================================  ===================

B0 revision
-----------

The B0 revision rebuilds the 850 MHz block in full with the function of both functional ECOs, in the block's frozen
outline, and recovers the area and power that the ECO history cost (run 020 is its baseline). It is the seventh
configuration, ``needlefish_b0``, and the six released configurations build from the same files unchanged.

Function and RTL
~~~~~~~~~~~~~~~~

The RTL is the frozen RTL with functional ECO 1's patch, ECO 2's patch and B0's own patch (``eco/b0_rtl.patch``) applied
to a copy, as for the derivative (``make b0-source``). The bench is the frozen bench with both ECOs' bench patches, and
the workload keeps CONTROL bit 1 (``UPDATE_FIRST``) clear, as in ``needlefish_eco1``.

B0's patch gates each port clock of the six two-port memories (four region memories, two filter memories). A 128x64
memory's Liberty charges 1.345 pJ on every edge of both clocks, accessed or not, so each took 4.72 mW in the workload,
28.3 mW for the six against the 17.0 mW of their estimates (run 020). In ``sram_2p_128x64`` and
``sram_2p_256x32`` the read clock and the write clock each pass a ``clock_gate`` enabled by that port's enable. A port
that is not enabled neither writes nor changes its read data, so the gated memory behaves as the ungated one in every
cycle. The test enable is ``scan_en``, as for every gate of the block, so both clocks run in shift as before. The
wrappers gain a ``test_enable`` input, which the region tracker and the filter drive from ``scan_en``.

Outline, pins and grid
~~~~~~~~~~~~~~~~~~~~~~

``flow/b0.mk`` includes the block's settings, so B0 keeps the outline (die 263.52 x 166.32 um), floorplan, pins and pin
order, reserved M7 bands, supply grid and bump feed points. ``make GRADE=b0 b0-abstract`` holds its abstract's pins
(layer, shape and direction) and obstructions (M7 and V7 shape by shape, the other layers by area) to
``needlefish_eco1``'s, and ``b0-abstract-bad``, which moves one pin by 0.216 um, must be refused.

Memory clocks
~~~~~~~~~~~~~

Left where the RTL puts it, a memory gate would be a sink of the register tree, and the memory pins behind it would
arrive at about the registers' latency plus the gate's delay, without the lead that the memories need for write hold.
The tree hooks therefore treat the gates as part of the memories' early feed (``flow/memory_gates.tcl``):

- Before the tree is built, each gate whose output feeds one memory's clock pins alone comes off the clock with the bank
  clock pins, and takes ``MEMORY_GATE_CELL`` (ICGx8DC). The RTL's gate cell is sized for a register group, and ICGx4
  left 60 to 66 ps of slew on a memory pin, over the tree's 60 ps.
- Once the tree stands and each bank hangs on its feed buffer as in the block, each two-port memory gets a feed buffer
  of its own (BUFx12f), hung on the tree as a bank's is, halfway between the tap and the memory, and both of its gates
  hang on that buffer's net beside their memory pins. The buffer's tap is the pin whose arrival brings the memory pins to
  the bank pins' mean arrival at SS, with the delay of buffer, wire and gate measured, and the buffer is hung again
  twice. A gate hung on the register tree itself drove the tree net's wire: beside the west region memories the nets
  that clock no flip-flop are leaf nets of clock gates some 60 um long, and with the gates on one of them its far pins
  reached 72 to 96 ps of slew and the registers behind it 30 ps of skew (run 023).
- The hook then fails unless all 28 memory clock pins are fed as planned (16 bank pins on their feed buffers, 12
  two-port memory pins each on a gate of its own whose test enable is on ``scan_en``), and every gated pin arrives
  within ``MEMORY_PIN_TOLERANCE`` (45 ps) of the bank pins. Beside the west region memories the tree has no tap
  between its trunk nets, some 30 ps too early for a pin fed through buffer and gate, and the leaf nets of clock gates,
  up to 40 ps too late, so two region memories arrive 35 to 40 ps after the bank pins and keep some 15 to 25 ps of lead
  over the registers.

``make GRADE=b0 b0-memory-feeds`` holds the final layout to the same plan with extracted parasitics, and
``b0-memory-feeds-bad``, which moves filter memory 0's read gate onto a flip-flop's clock net, must be refused. In run 023
the hook measured (SS, placement estimates), and the check on the final layout (SS, extraction):

===============================  =====================================  =====================================
Figure                           Hook, run 023                          Final layout, run 023
===============================  =====================================  =====================================
mean register latency            295.6 ps                               (not measured by the check)
bank pins, mean arrival          240.0 ps                               233.6 ps
feed delay, buffer to pin        65.2 to 70.1 ps                        (not measured by the check)
gated pins, arrival              212.7 to 280.0 ps                      209.4 to 273.6 ps
===============================  =====================================  =====================================

Clock tree
~~~~~~~~~~

The block aims its tree at a 24 ps slew at the registers (``CLOCK_LOAD_RATIO`` 0.45), which its trunks needed to stay
under 60 ps at TT. B0 aims at 33 ps (0.6). Against B0's first build at 0.45, the tree fell from 1,944 cells to 1,268
and the clock power in the workload from 4.91 to 4.52 mW (run 021). The routed tree of run 023 keeps 21.6 ps of skew and
51.2 ps of slew at TT (``check_clock``).

Hold repair
~~~~~~~~~~~

B0 takes the derivative's scan order and hold repair (chains within one flop of each other, each visiting its flops one
clock leaf at a time, repair to 15 ps on estimates and a last round on extraction that mends only the endpoints under
15 ps, up to 100 of them, 92 in run 023). ``scripts/hold_causes.tcl`` takes the hold buffers out of the tree's database and sorts every endpoint under
15 ps at FF by its worst path and cause, where "skew" means that the path would hold with equal clocks:

=========================  ==========  ==========================================  =========
Class                      Cause       Clocks of launch and capture                Endpoints
=========================  ==========  ==========================================  =========
register to scan input     skew        one leaf, or two gates or leaves            1,633
register to register       skew        two clock gates                             723
register to memory pin     both        two clock gates (memory feed)               290
input port to register     short path  (port)                                      218
=========================  ==========  ==========================================  =========

The functional classes have three causes:

- Register to register: nearly all are the shifts between pipeline stages that have gates of their own, most of them
  ``pair_q`` from one update stage to the next, with no logic between. The gates branch off some 150 ps above the
  registers, and the constraints' 5% derates act on that unshared clock path at both ends, so the capture clock reads
  25 to 30 ps later than the launch clock at FF. The tree builder also spends its skew bound (24 ps) on skew on
  purpose. A bound of 60 ps made it build a balanced tree, which took these endpoints from 861 to 467 and the hold
  buffers from 4,406 to 3,841, but the routed tree then had 30.9 ps of skew against the 30 ps target, and 32 to 35 ps
  with the 33 ps slew aim. That bound was not taken.
- Register to memory pin: write data into the banks whose feed lands late. The banks' pins land 29 to 67 ps ahead of the
  registers at SS, since a feed buffer can only take a tree pin near its memory. Aiming every memory pin at 90 ps ahead
  with the feed's delay counted took these endpoints from 276 to 16, but it hung feeds on distant tree pins, and the
  routed tree then failed its skew and slew targets (36 to 40 ps, and 66 to 82 ps at the feeds). That aim was not taken.
- Input port to register: the ports' budgets allow data to change at the mean register clock, so the event ports'
  first registers miss hold by up to 31 ps; only delay mends this.

So the functional classes stay buffered. The hold buffers by class after the tree (repair at 15 ps) and in the final
layout:

=======================  ================  ================  ================
Class                    After the tree    Final             ``needlefish_eco1``
=======================  ================  ================  ================
register to scan         1,599             1,965             10,470
logic to scan            32                41                73
logic to register        944               1,588             1,226
register to logic        723               726               295
port to logic            144               153               108
logic to memory          13                16                129
logic to logic           5                 23                6
total                    3,460             4,512             12,307
=======================  ================  ================  ================

Spare cells
~~~~~~~~~~~

B0 has the derivative's spare islands and mix (``flow/spares.tcl``), 27 cells an island, 648 in all, each island on
its own tie-low cell. On the block's floorplan the 24 islands stand in the eight pair channels (four under each bank
row, at y = 23.22 and 143.10 um), in the four strips beside the bank rows (x = 13.39 and 250.13 um), and in two rows of
six over the band (y = 63.72 and 102.60 um, x = 23.76 to 243.11 um). ``spare_cells.txt`` in the build's reports gives
each island's place.

Memory power
~~~~~~~~~~~~

In the workload the gated memories give (sign-off's power item, run 023):

=====================================  ========  ========  ========  ========
Memory                                 Own mW    Adder     Carried   Estimate
=====================================  ========  ========  ========  ========
region memory 0                        2.023     1.10      3.123     3.0
region memory 1                        2.042     1.10      3.142     3.0
region memory 2                        2.129     1.10      3.229     3.0
region memory 3                        1.907     1.10      3.007     3.0
filter memory 0                        2.062     1.10      3.162     2.5
filter memory 1                        2.170     1.10      3.270     2.5
pattern bank (each of 16)              2.42      1.58      4.00      4.0
=====================================  ========  ========  ========  ========

``power.macro_mw`` adds one value a macro kind to every instance of it, and region and filter memories are one kind,
so the adder must cover the largest shortfall, that of region memory 3 (1.093 mW, taken as 1.10). The carried figures
are upper bounds for the other five, 0.12 to 0.77 mW over their estimates, and the adder rises if a memory is gated
deeper. So the six memories take 18.93 mW in ``power_mw`` against 28.3 mW in the baseline, while their own figures fell
from 28.30 to 12.33 mW, and the logic's recovery is judged by standard-cell power (clock, sequential and combinational).
``make GRADE=b0 b0-memory-power`` reads every instance after sign-off and fails if any memory is carried below its
estimate, and ``b0-memory-power-bad``, which drops the two-port memories' adder, must fail. The drop analysis carries the
same figures.

Results
~~~~~~~

Sign-off's figures of the final layout (run 023) against the limits and ``needlefish_eco1`` (run 023):

==============================  ==================  ==================  ===================
Figure                          Limit               B0 (run 023)        ``needlefish_eco1``
==============================  ==================  ==================  ===================
setup slack, func SS            0                   +199.1 ps           +69.3 ps
hold slack, FF, both modes      +10 ps              +12.4 ps            +11.3 ps
events a cycle, each port       0.9                 0.9032              0.9032
``cell_area_um2``               9,700               9,571.5             10,039.5
``power_mw``                    106.0               101.3               111.9
standard-cell power (mW)        18.3                18.295              19.55
static drop, worst rail         3%                  1.24%               1.65%
hold buffers                    4,400 (own)         4,433               8,232
placed cells                                        57,392              65,040
==============================  ==================  ==================  ===================

Standard-cell power meets its limit by 0.005 mW: of the 18.295 mW the tree takes 4.347 mW, the registers 7.838 mW in their
own clock and data power and the logic 6.110 mW. Against run 021's layout (18.502 mW) the tree fell by 0.17 mW, since
the two-port memories' gates now hang on feed buffers of their own beside the memories rather than on the register
tree's nets, and the logic by 0.06 mW. The margin is that of one build: figures repeat exactly only at the same thread
count (8). The hold buffers count 4,341 from the flow's repair (``scripts/hold_buffer_classes.tcl``) and 92 from the
last round on extraction, 33 over the project's own figure of 4,400.
