Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. A second review of the
plan followed and added cases C1 to C5. The 1 GHz grade and the floorplan change that it brought were reviewed the same way,
against the requirements, the grade's limits and the specification, and added cases G1 to G5. Functional ECO 1's rule
was reviewed before its patch was written, by a reviewer who did not write it, against the requirements, the
specification and the rule with its RTL sketch, and added cases E1 and E2. The compact derivative's floorplan, which
changes the plan's outline rule and macro places, was reviewed by a reviewer who did not write it, against the
requirements, the plan, the specification's section on the derivative and its first routed layout, and added cases D1 to
D5. Functional ECO 2's plan was reviewed by a reviewer who did not write it, against the request for the bit, the
specification and its RTL and gate-level change, and added cases U1 to U4. The B0 revision's plan carries cases B1 to
B4, and its RTL patch, tree hooks and sign-off configuration were reviewed by a reviewer who did not write them,
against the requirements and the specification, working scan shift, functional mode, hold at the memory pins, reset and
the drop analysis through them, which added cases B5 to B11. Each row gives the failing case, its
severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their
plusargs (``test=...``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A (port 0, S1) and B (port 1, S2) share a bank. If only slot 1 waits, the next cycle pairs the retried B with a later
       C (port 0, S2), and S2 takes C before B.
     - high
     - Events are paired by arrival cycle with bubbles. A pair is granted or stalled whole, and a pair whose keys differ in one
       bank is split into (A, bubble) then (bubble, B).
     - ``test=ordering`` (R1 sequence, checked by debug reads); update pipeline model
   * - R2
     - An update skips its read on a history hit after the older update to the same signature has aged out of the history, and
       adjusts an empty entry.
     - high
     - A read is skipped only while an older update to the same key is still in the pipe, and then it must be skipped.
     - ``test=ordering`` (one key at every spacing from 0 to 12 cycles); update pipeline model
   * - R3
     - Two steady signatures on one bank, or one signature on both ports, send two write-backs a cycle into a single-port
       bank. The write buffer overflows and the walkers starve.
     - high
     - The split rule covers writes. A same-key pair writes only slot 1's result, a write to a buffered row replaces it, and
       walker reads go ahead of writes unless the buffer is full. A pair that could overflow a buffer is stalled.
     - ``test=conflict`` (both ports on +1 streams; two keys on one bank at 0.5 events a cycle)
   * - R4
     - From a random start state, a gated register group whose enable stays low through reset keeps garbage.
     - high
     - Every clock gate's enable includes its unit's reset. The minimum reset length counts the gate's latch.
     - gate-level runs from random starts (sign-off gatesim); four-state simulation with no unknown control output after reset
   * - R5
     - ``rst_n`` falls while ``ev0_valid`` is high, and ready stays high for several cycles while the logic behind it is
       already in reset.
     - high
     - The ready outputs and ``req_valid`` are cleared by the first register of the reset tree. A word taken at the edge where
       reset is first sampled is discarded.
     - ``test=reset``
   * - R6
     - Two debug reads each see a free response slot while ``req_ready`` is low, and the second response has nowhere to go.
     - high
     - A packet leaves port 0 only while buffered and in-flight responses number fewer than two.
     - ``test=config`` (back-to-back reads with ``req_ready`` low)
   * - R7
     - A candidate is recorded by the filter and then dropped at the full queue, so the page is never requested.
     - medium
     - The filter records a page only when it is enqueued.
     - ``test=stall``
   * - R8
     - The bank rows draw about 3.4 W/mm2 over a 50 um bump cell, above the 3% drop limit at the stock grid, and adding the full
       macro estimate to the Liberty power double counts.
     - medium
     - Straps over the bank rows sized for 4 W/mm2. ``power.macro_mw`` is the estimate less the Liberty power. A drop run at the
       floorplan before the outline is frozen.
     - sign-off ir on the routed layouts of runs 003 (VSS 4.08%, which led to the wider M8 and M9 straps), 004 and 006 (VSS
       1.65%, VDD 0.77%); the drop run at the floorplan before the freeze was not made, and once the outline was frozen it
       could no longer change it
   * - R9
     - A 14 um pair channel holds about 290 um2 of bank registers and hold buffers, 69% of its rows at synthesis.
     - medium
     - Pair channels of about 20 um. Region and filter memories at the ends of the central band.
     - the floorplan check reports each channel's placement density at every placed run
   * - C1
     - A configuration packet waits at port 0 for a credit while port 1 keeps going, so a later port 1 event with the same
       signature updates it before an earlier port 0 event.
     - high
     - The two port buffers advance together as arrival pairs, bubbles included, so a waiting packet holds both ports.
     - ``test=config`` (packet waiting for a credit, then A on port 0 and B on port 1 with one signature)
   * - C2
     - A single full-rate stream keeps its key's bank busy with update reads, and the walkers are locked out of the bank they
       need.
     - medium
     - The update read is skipped whenever an older update to the same key is still in the pipe, which frees the bank.
     - ``test=single_stream``
   * - C3
     - Splitting the region tracker by port gives a region two histories, so a stream spread over both links is not learned,
       and one link reaches only half the entries.
     - high
     - The four region memories are interleaved by region bits 1:0 and both ports reach all of them. Per-memory queues absorb
       conflicts, and a reorder buffer restores pair order.
     - ``test=ordering`` (pages 10 to 15 of one region over both links)
   * - C4
     - With fewer than 16 banks two signatures share an entry, but forwarding matches on the signature, so an update is lost.
     - high
     - Pairing, forwarding, history and read skipping match on the key (bank, row).
     - update pipeline model with two signatures on one key; ``make bench-12`` (in CI) plays TB-3 on two signatures of one
       key at 12 banks, and fails with 39 errors on a copy of the RTL that matches on the signature
   * - C5
     - The sustained workload settles on eight signatures, so it measures neither spread bank conflicts nor full write buffers.
     - medium
     - Each stream repeats a short sequence of strides, and the bench checks that updates reach every bank.
     - ``test=workload``
   * - G1
     - The grade's fixes went into the shared RTL, constraints and floorplan, so the 850 MHz part changed too, but the plan
       gave only its new setup and hold. Its memory clock lead (write hold 13.9 ps) and drop still came from release 1.0, and
       the plan said that only the clock period changes.
     - high
     - The 850 MHz part was rebuilt and signed off on the changed RTL and floorplan, and the specification's memory clock
       lead and the integration notes were read again from that layout (write hold 11.3 ps at FF). The specification says
       which changes both grades share.
     - runs 010 and 011 (``make release`` runs both grades); ``make analysis-lead``
   * - G2
     - The region memories' orientation is stated two ways: the floorplan table has their pins facing east, while the grade
       section says the east memories had faced the channel.
     - low
     - The specification gives both states: the east memories were R0 with their pins west, and all four are now MY with
       their pins east. The floorplan check holds all four to MY.
     - ``make flow-check`` (in CI)
   * - G3
     - At 1 GHz the banks' estimates alone put 4.2 W/mm2 into the bank rows, over the 4 W/mm2 that the grid was sized for, and
       the plan gave no drop for the rows.
     - low
     - The grade section gives the rows' worst drop (10.9 mV on VSS, 1.55%, at bank 8). The block's worst stays at the
       south-west region memory (1.94%).
     - run 010, sign-off ``ir``
   * - G4
     - The grade's memory clock lead figures rest on the memories' typical-only views but were not marked as estimates, and
       the write hold among them sets the lead.
     - low
     - Marked as estimates, as the 850 MHz part's are.
     - (document)
   * - G5
     - The plan declined useful skew because it would not move the event-input paths. A later clock at the port registers
       would give those paths more setup.
     - low
     - The reason is now the margin: the grade meets setup with 77.8 ps at sign-off.
     - run 010
   * - E1
     - ECO 1's rule costs the sustained workload 2.5 points: 0.9032 events a cycle a port on the bench's workload (seed 1),
       but 9 of 22 seeds of the same workload fall below 0.9 (worst 0.8865, seed 14), where release 1.1 gives 0.9200 to
       0.9324. Rule 2 holds a pair in 619 of 24,317 cycles, 588 of them for a slot that reads the bank. Acting only from a
       walker's second lost cycle gives back the rate (0.9134 to 0.9245) but lets waits of 9 and 10 cycles through.
     - high
     - None that keeps the bound: the 8 cycles need the stall from the first lost cycle, because a write-back issued in
       that cycle lands seven cycles later (derivation in the specification). The requirements' workload passes at 0.9032,
       and the spread over other seeds is stated in the specification as a limitation of ECO 1. With 12 banks the workload
       runs at 0.7910 (release 1.1: 0.8518).
     - ``test=workload`` on the patched RTL and the ECO netlists (sign-off bench and gatesim); seeds 1 to 22 on the RTL
   * - E2
     - The rule reverses the specification's "a full buffer goes ahead of walker reads" and makes its model-checking note
       on the unbounded wait untrue, and the pipeline model lacks the new drain order and stalls.
     - low
     - The specification and interface notes state the ECO's order, stalls and bound. The pipeline model takes the ECO's
       rule under a constant and checks the bound; release 1.1's runs are unchanged.
     - ``make model``; ``test=walker_wait`` (ECO bench)
   * - D1
     - The derivative starts at 61.5% of its core and ends near 65%, on an outline that was not fixed at RTL freeze, so it
       breaks the requirements' outline rule as written while the section said it keeps the block's limits. The
       placement density (58%) and the channel caps were set for the block's final 54%.
     - high
     - The specification states the derivative's own outline rule (1.6 to 1, at most 36,500 um2, a start of at most 63%)
       as a change of the requirements' rule for this configuration, and gives its final utilization. The caps stay; the
       pair channels hold 39 to 42% of cell area on the final layout, under their 60% cap.
     - floorplan check (``OUTLINE_DIE``, ``OUTLINE_CORE``, the 63% stop); sign-off ``die_area_um2``;
       ``make GRADE=compact flow-utilization``
   * - D2
     - Region memory 0 faced east while 229 to 242 of its lane's cells stood west of it, so about 100 nets crossed it on
       M6, as in run 009. The event ports' regions overlapped the memory row, where the west strip has the fewest rows,
       and the route closed only with M6's reserve cut to 15% (tightest area 102%).
     - medium
     - Region memory 0 faces the west strip (R0), where its lane stands; the event ports are held from the corridors
       outward (18.8 um off the middle); the filter channel is 28.08 um. Global route then has no overflow at the
       platform's 25% reserve on every layer (tightest area 101%), and detailed routing no marker.
     - global route gate (overflow and GRT-9011 in the log); floorplan check (orientations, ``ports/u_port0`` and
       ``ports/u_port1``)
   * - D3
     - The scan order by clock leaf reconnected each chain's end straight to its ports, past the port buffers, so four
       ``scan_out`` ports sat on functional nets (sign-off ``electrical``, ``port_buffers``) and the chip's wire would
       load a functional path.
     - medium
     - The reorder keeps the input buffer ahead of the first flop and moves only the output buffer's input onto the new
       last flop. The floorplan check holds each scan port to a buffer of its own.
     - floorplan check ``scan/port_buffers`` (it failed 11 ports on the first layout); sign-off ``electrical``;
       ``scan-shift``
   * - D4
     - The integration notes gave the block's bumps, bands and pins only. The derivative has 12 ground bumps (the column
       at x = 250 um lies off the die and the row at y = 150 um is cut by the die edge), 10 bands, other pin positions
       and about 3.0 W/mm2 against the block's 2.5, with no drop measured on it.
     - medium
     - The integration notes give the derivative's pins, bands, straps and bumps, and its static drop from sign-off.
     - sign-off ``ir`` and ``grid``; the abstract check
   * - D5
     - The spare mix had no XOR or XNOR, though the block's one real ECO was built around bank-number compares, and the
       6 x 4 grid left two pair channels of each row without an island.
     - low
     - Each island adds two XNOR2 and one XOR2, and the islands stand one in every pair channel, one in each strip beside
       each bank row and twelve over the band. The specification states the size of fix that an island covers.
     - floorplan check ``spares/islands`` and ``spares/tied``; a trial metal-only ECO from the spares was not run
   * - U1
     - Release 1.3 dropped bit 1 of a CONTROL write, and its bench's ``test=config`` writes 0xFFFE and 0xFFFF and expects
       0x0 and 0x1 back. On the ECO 2 copy those writes set ``UPDATE_FIRST``, and the test fails with 11 errors (0x2 and
       0x3, then 0x3 on every later CONTROL read). A top that writes unused bits, or writes ENABLE alone, turns the walker
       bound off or clears the mode without meaning to, so the block at 0 is not exactly release 1.3.
     - high
     - The specification's ECO 2 section states that every CONTROL write loads bit 1, and that a top writes it on purpose,
       reading CONTROL first where it changes ENABLE alone, and the interface notes say the same. The ECO's bench patch
       only adds lines: every CONTROL answer that ``test=config`` expects takes bit 1 from the written data or the
       reference model's copy of the bit, and a write of 0x0001 comes before the reads that expect 0x1.
     - ``test=config`` on the patched copy (``make eco2-bench``); ``test=update_first`` (writes of 0xFFFE, 0xFFFC,
       0xFFFF and 0x5556)
   * - U2
     - The plan says that with the bit set the pairs run as in release 1.1 and the rate returns, and gives no rate with
       the bit set. Rules 1 and 4 stay, so a full buffer does not drain while a walker asks for its bank, and admission
       holds pairs that release 1.1 lets go. The workload gives 0.9263 on seed 1 (release 1.1: 0.9285), and 0.9180 to
       0.9298 over seeds 1 to 22 (release 1.1: 0.9200 to 0.9324).
     - medium
     - The specification gives the rates with the bit set and their cause (Event rate with the bit set). Every seed
       reaches 0.9 on both ports. The interface notes no longer say "as in release 1.1" and give the rate.
     - ``test=update_first`` (seed 1); ``make eco2-rate-seeds`` (seeds 1 to 22, each judged against 0.9);
       ``make eco2-rate-seeds-clear``
   * - U3
     - The bound after a clear, max(n, t_e + 1) + 8, is stated without condition in the specification and the interface
       note. A set executed before cycle max(n, t_e + 1) + 7 frees a decision that can still read or write back at the
       bank before the grant, and the request is then unbounded. The bench's switch windows measured at most 7 cycles
       after a clear, so only the model reached 8, and the plan cited one of its runs.
     - medium
     - The specification gives the condition, and the model's runs for the bit: no error with the bit flipped in any
       cycle, a set and a clear in successive cycles included, and a counterexample when the bound is counted from the
       clear's own cycle, lowered by one, counted while the bit is set, or when admission counts idle drains while it is
       set. The interface notes take the same condition.
     - ``make model`` (``update_pipeline_update_first``; faults ``update_first_bound_at_clear``,
       ``update_first_wait_bound``, ``update_first_bound_while_set``, ``update_first_idle_drain_estimate``);
       ``test=update_first`` (switch windows, and TB-10 and TB-11 with a clear in every cycle, which reach 8)
   * - U4
     - Both directions of the change count from t_e, which nothing at the ports shows, and the interface note's event
       order says that register writes take effect from the next pair on. For ``UPDATE_FIRST`` the pairs taken after the
       packet that reached the head by t_e keep the old rule. The bench times the switch from the write's response,
       three cycles after execution, which no document states.
     - low
     - The specification says that those pairs follow the old value, and that the write's response is offered on the
       request port no earlier than cycle t_e + 3, and the interface notes say both.
     - ``test=update_first`` (switch windows, timed from the third response of each window)
   * - B1
     - At the derivative's 4,838 hold buffers the B0 revision lands near 9,720 um2 of cells, over its 9,700 um2 limit.
     - high
     - The hold buffers are counted by class after the tree and at the end, and the functional classes are traced to
       their cause before repair (the specification, B0 revision, Hold repair). The fixes at the cause, a balanced tree
       and memory pins aimed further ahead, failed the tree's own skew and slew targets and were not taken, so those
       classes stay buffered. With the derivative's scan order, a tree aimed at a slower slew and 4,433 hold buffers, B0
       lands at 9,571.5 um2, under its limit, and 33 buffers over the project's 4,400 (run 023).
     - ``scripts/hold_buffer_classes.tcl`` and ``scripts/hold_causes.tcl`` on the tree's database; runs 020, 021 and 023
   * - B2
     - One ``macro_mw`` adder for each macro kind: gating the filter memories deeper raises all six two-port memories'
       figures, so ``power_mw`` can rise while the switched capacitance falls.
     - medium
     - The adder is derived from every instance's own figure, and the logic's recovery is judged by standard-cell power
       (clock, sequential and combinational), with each memory's saving given instance by instance.
     - ``make GRADE=b0 b0-memory-power`` (each memory's own figure, adder and estimate); runs 021 and 023
   * - B3
     - A clock gate in the memory wrapper leaves the 12 two-port memory clock pins on gated nets without their lead, and
       hold at the memory pins collapses.
     - high
     - The tree hooks take the gates off the clock with the bank clock pins, hang both gates of each two-port memory on a
       feed buffer of its own, aimed so that its pins arrive with the bank pins with buffer and gate delay counted, and
       fail unless all 28 pins are fed as planned. Tried on a layout with one gate moved onto a flip-flop's clock net,
       which is refused.
     - ``make GRADE=b0 b0-memory-feeds`` and ``b0-memory-feeds-bad``; the hook's own check (FLW-1235) in every build
   * - B4
     - A filter memory's gate driven by the wrong enable would print the same two registers as the rtl item's known
       'tool:' verdict.
     - high
     - The checks that stand in for the rtl item compare B0's routed netlist with B0's own patched RTL, and each is seen
       to fail on the netlist whose filter memory 0 read gate takes memory 1's read enable. ``filter-hit-rtl-proof``
       cuts at the memory outputs and never sees the gates, so ``cosim`` and ``equiv-final`` carry that case.
     - ``make GRADE=b0 b0-cosim-gate-bad`` and ``b0-equiv-gate-bad``; ``cosim``, ``equiv-final`` on B0
   * - B5
     - The configuration set an adder for the pattern banks only. Gated, a two-port memory draws 1.345 pJ a clock edge
       in accessed cycles alone, so the region memories would enter the power figure and the drop analysis below their
       3.0 mW, at the block's worst-drop corner.
     - high
     - ``macro_mw.fakeregfile_128x64`` is set to the largest shortfall of the six instances, and a check reads every
       instance's figure after sign-off and fails if any memory is carried below its estimate. Without the adder it
       fails.
     - ``make GRADE=b0 b0-memory-power`` and ``b0-memory-power-bad``
   * - B6
     - One adder for region and filter memories is set by the largest shortfall and over-carries the others, and it goes
       stale when the workload or the netlist changes.
     - medium
     - The specification gives each instance's own, added and carried figure, and states that the carried figures are
       upper bounds. The check recomputes the shortfall on every run, so a stale adder fails.
     - ``make GRADE=b0 b0-memory-power``; the specification, B0 revision, Memory power
   * - B7
     - The first layout, built before the hooks took their present form, fails the feed check: its bank pins landed 40
       to 93 ps ahead of the registers against one aim, and whether the hooks can hold all 28 pins to an aim was
       undecided.
     - medium
     - The banks keep the block's feeds, and only the gated pins are aimed, at the bank pins' mean arrival with each
       feed's measured delay, three times. The tolerance, 45 ps, follows from the taps beside the west region memories,
       where the tree has nothing between its trunk and the gates' leaf nets (the specification, B0 revision, Memory
       clocks). Every build is checked before the tree's repair and again on the final layout with extracted
       parasitics.
     - the hook's check in every build; ``make GRADE=b0 b0-memory-feeds``; runs 021 and 023
   * - B8
     - The feed check's bad case moved the gate onto the first flip-flop in the database, which sat behind a register
       group's gate, so the check refused it with another message than the target expected, and the target failed.
     - medium
     - The bad case now moves the gate onto a flip-flop on an ungated leaf of the tree, and the target asks for the
       check's refusal of that gate.
     - ``make GRADE=b0 b0-memory-feeds-bad``
   * - B9
     - Nothing checked the memory gates' test enable. The scan shift bench probes the register groups' gate cell only,
       and equivalence holds ``scan_en`` low, so a memory gate with its test enable tied low would pass.
     - low
     - The feed check requires each memory gate's test enable on ``scan_en``'s buffer tree.
     - ``make GRADE=b0 b0-memory-feeds``
   * - B10
     - The specification did not describe the revision, and still said that macro clock pins hang on the register tree
       and that a two-port memory stays at its Liberty figure with nothing added.
     - medium
     - The specification has a section on the B0 revision, and the clocking and power grid sections say where B0
       differs.
     - the specification, B0 revision
   * - B11
     - The first patch put the kit's gate cell straight into the memory wrappers, where the requirements put clock gates
       behind their wrapper.
     - low
     - The memory wrappers use ``clock_gate``, and the tree hook gives each memory gate the cell that drives a memory pin.
     - ``equiv-final`` and the hook's check in every build
