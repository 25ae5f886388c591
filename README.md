# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block with 22 SRAM macros around a bank crossbar: two event
ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a request queue.
One RTL and one frozen outline serve two speed grades, the 850 MHz part and a 1 GHz grade for the expander's faster bin,
with the same pins, reserved M7 bands and supply grid, so that either drops into the same place at the top. A compact
derivative on a 16.8% smaller die carries functional ECO 1 in a build of its own, and functional ECO 2 as a metal-only
change of its layout.

## Release 1.5

Release 1.5 changes no RTL, flow, constraint or configuration, so its six layouts and views are release 1.4's rebuilt.
It answers why the sign-off command's register-by-register item (`rtl`) finds the filter's two hit flags,
`u_filter.filter_hit_q[0]` and `[1]`, apart from the RTL in three configurations, and it makes the checks that stand in
for that item compare with the RTL itself.

What was found (run 018, repeated on this release's layouts in run 019): the item's verdict on the two flags follows
its own random draw, not the design. On one final netlist and its RTL, some `--seed` values prove every register equal
and others find both flags apart, in all six configurations, the three that the command passes included (they fail
under seeds 7 and 8). The item records no state or input for the two registers (its points file says only "differs"),
and ECO 2's synthesized netlist gives the same verdict before layout as after. A next state that is compared from
matching start states cannot be both proved equal and found apart, so on each netlist one verdict is wrong; the
project's checks against the RTL decide for "equal". The three rtl rows in `signoff/pending` therefore stay as faults
of the command ('tool:'), each with the draws and verdicts. No configuration passes a draw of its own choosing: every
run uses the command's default. So `needlefish`, `needlefish_1g` and `needlefish_compact_eco2` end SIGNOFF FAIL with
the release bars, on that item alone, and are not signed off by the command.

The checks that stand in, each run on those three final netlists by `make release`, each seen to fail on a bad case:

- `make filter-hit-rtl-proof`: the D cones of both flags and the enable of their clock gate, proved equal to the RTL's
  own cones in every state (bad case: a read half inverted).
- `make cosim`: the bench's runs with the RTL and the routed netlist in lockstep, comparing both flags and every output
  at every edge after reset (bad case: flag 0 on flag 1's D net, caught at cycle 420 in run 018).
- `make equiv-final`: the routed netlists of release 1.1, both grades, proved equivalent to the RTL from any power-up
  (bad case: the `req_valid` buffer inverted). The checker left ECO 2's routed netlist undecided, so for ECO 2
  `make eco2-equiv-synth` proves its synthesis equal to its RTL (the same checker job as `equiv-final-bad`'s), and
  sign-off's equiv item proves the layout equal to that synthesis.

Release 1.5 is commit 1813edd. Its release run (run 019) rebuilt all six layouts from a fresh clone with an empty
build folder and an empty home by `make release` at 8 threads, with the release bars:

    SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.5, like release 1.4, gives SIGNOFF PASS on three of its six configurations; the other three fail only the
rtl item that `signoff/pending` lists with a 'tool:' reason, and rest on the checks above, which passed on all three in
the same run. No RTL, flow script, constraint or configuration changed since release 1.4, every figure of
`runs/signoff.csv` came out equal, and the record item passed everywhere, so the figures in the tables below (runs 013
to 017) hold. Run 019 gives the final DEFs' SHA-256 sums. The run took 248.6 minutes on 8 threads (release 1.4: 171.0),
with the new checks and, beside it, the rtl item under other draws on the release's layouts: `needlefish` and
`needlefish_1g` pass it under seed 1 and `needlefish_compact_eco2` under seed 3, and `needlefish_eco1`,
`needlefish_1g_eco1` and `needlefish_compact` fail it under seed 7 or 8, as in run 018.

ECO 2's loose ends, on the final bench patch (run 018): with the bit set, the workload's rate is 0.9180 (seed 14) to
0.9298 (seed 9) over seeds 1 to 22, none under 0.9, as in release 1.4; a copy whose bit clears one cycle late
(`make GRADE=compact eco2-late-clear`) fails the final `test=update_first` on TB-10 and TB-11, so no case was added.
CI (`.ci/run` on a fresh clone of 1813edd, empty home, alone on the 15 cores) passed in 18.6 minutes as three streams
side by side (run 019); ECO 2's bench stays in it.

Later commits change only the README and the run records.

### What changed from 1.4

- Checks against the RTL, in `tools/` and `tests/`: `filter-hit-rtl-proof`, `cosim` and `equiv-final`, each with a bad
  case, and `eco2-equiv-synth`. They join the final checks of release 1.1 (both grades) and ECO 2 in
  `make signoff` and `make release`, beside `filter-hit-proof`, which compares with a reference written for it and
  runs on all six.
- `signoff/pending`: the three rtl rows give the draws and verdicts of run 018 in place of the old argument.
- Specification, Sign-off against the RTL, and the integration notes, Sign-off: the item's draw-dependence and the
  checks that stand in. The claim that the ECO configurations' pass shows the cones right is withdrawn.
- ECO 2: a make target applies the late-clear mutant (`tests/cases/eco2_late_clear.patch`) to a copy and runs the
  final bench on it; the rate sweep uses a quicker simulator build.
- CI runs as three streams side by side (18.6 minutes alone, where one sequence took 25.7; run 019).
- Known limitations: the two simulators' different workload rates on the ECO copies, and their cause in the frozen
  bench.

## Release 1.4

Release 1.4 adds functional ECO 2 to the compact derivative, `needlefish_compact_eco2`. CONTROL bit 1, `UPDATE_FIRST`,
turns functional ECO 1's walker stalls off, so that a top can trade the 8-cycle bound on a walker's wait for the event
rate: with the bit set the sustained workload runs at 0.9263 events a cycle a port instead of 0.9032. The bit resets to
0. The change is metal-only, made on the derivative's signed-off layout from seven of its spare cells: no cell is added,
removed, moved or resized, and only M1 to M6 and V1 to V5 are drawn again (specification, Functional ECO 2). The RTL
and bench changes are the patches `eco/eco2_rtl.patch` and `eco/eco2_bench.patch`, applied after ECO 1's to a copy,
and the Murphi model of the update pipeline checks the bit changing in any cycle. Releases 1.1 to 1.3 build unchanged,
and `make signoff` and `make release` build and judge all six configurations.

Release 1.4 is commit 17460f3. Its release run (run 017) rebuilt all six layouts from a fresh clone with an empty build folder
and an empty home by `make release`, which for each grade runs release 1.1's flow, views, own checks and sign-off, then
functional ECO 1's, then the compact derivative's, and last ECO 2's stage on the derivative's new layout, each with the
release bars:

    SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_compact_eco2 (not signed off): 29 passed; failed: rtl; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

ECO 2 passes every check but one, its frozen, equivalence and record items included. That one is the rtl item, which
finds the filter's two `filter_hit_q` registers apart from the RTL on ECO 2's netlist, as on release 1.1's, though the
ECO touches no filter net and the derivative's identical filter passes it. `signoff/pending` lists it with a 'tool:'
reason, `make filter-hit-proof` stands in, and with the release bars an open item fails, so ECO 2 is not signed off by
the command; the release 1.1 configurations stay as in release 1.3. The project's own checks passed on all six layouts
in the same run, which took 171.0 minutes on 8 cores; all six final layouts are byte for byte those of the
development runs. CI (`make ci` on another fresh clone, empty home) passed in 24 minutes at 6 threads beside the release
run.

![ECO 2 on the compact derivative](runs/016-eco2-layout.png)

The compact derivative with ECO 2 in run 016: the 22 nets that the ECO routed in yellow and its seven spares in pink,
in island 22 beside the configuration registers (the register, its next state and read-back) and island 20 beside the
update pipes' stall logic (the two walker-turn gates). `make GRADE=compact eco2-picture` draws it; run 016 has the
window around the change as well.

### Functional ECO 2 (`needlefish_compact_eco2`)

| Target | Limit | Figure (runs 016 and 017) | Source |
|---|---|---|---|
| Cells added, removed, moved, resized | 0, metal only | 0, 0, 0, 0 | sign-off `frozen` (base layers, pins, pin order, outline) |
| Spares used | from the islands nearest the change | 7 of 648: SDFHx1, AOI22x1, NOR2x1 and two AO22x1 in island 22; two AO22x1 in island 20 | stage report `spares_used.txt` |
| Nets rerouted | only nets whose pins changed | 22 with changed pins, routed alone; 28 by sign-off, since the router moved 6 held nets a little | stage, sign-off |
| Changed layers | metal and vias; nothing in the M7 bands | M1 to M6 and V1 to V5; V6, M7 and every layer above unchanged | sign-off `frozen` (`layers`) |
| Global route, detailed route | no overflow, no marker | 0 overflow, 0 markers (9 in the first iteration) | ECO stage |
| Setup, functional, SS with OCV | 1,176 ps, single-cycle new paths | +213.4 ps; the update pipes' enable class +210.8 to +192.6 ps by the flow | sign-off, `analysis-setup` |
| Setup, scan shift, SS | 10 ns | +4.51 ns | sign-off |
| Hold, both modes, FF | at least +10 ps | +12.4 ps | sign-off goal |
| Event rate, bit clear | at least 0.9 events a cycle a port | 0.9032 and 0.9032 (seed 1) | bench `test=workload` (goal) |
| Event rate, bit set | at least 0.9 at seeds 1 to 22 | 0.9263 at seed 1; 0.9180 to 0.9298 over seeds 1 to 22 (release 1.1: 0.9200 to 0.9324) | bench `test=update_first`, `make eco2-rate-seeds` |
| Walker wait, bit clear | at most 8 cycles | 8 | bench `test=walker_wait` (goal) |
| Walker wait after a clear | at most 8 cycles from max(n, t_e + 1) | 8 | bench `test=update_first` |
| Walker wait, bit set | no bound | 41 seen | bench `test=update_first` |
| Static IR drop | 3% a rail | 1.72% worst rail (estimate) | sign-off `ir` |
| Power in the workload | (none) | 112.2 mW (estimate) | sign-off |
| Equivalence | layout equal to the patched synthesis | passes | sign-off `equiv` |
| Layout against the RTL | register by register | open: `u_filter.filter_hit_q`, listed as a fault of the command; `make filter-hit-proof` passes | sign-off `rtl`, `signoff/pending` |

### What changed from 1.3

- Functional ECO 2, with its configuration (`signoff/needlefish_compact_eco2.toml` with its locked limits, the hold
  goal and a `[frozen]` table against the derivative's final layout), its patches, model runs, specification section,
  interface row, plan review rows U1 to U4, stage (`flow/eco2.tcl`, `eco/eco2_patch.tcl`), views and run record 016.
- The clock and floorplan checks take the used spares as logic (`SPARE_USED`) and the rest as spares.
- CI also runs ECO 2's lock, design and bench on its patched copy.
- Review of release 1.3: the README's figures for the derivative's route and utilization are corrected, the
  derivative's unused `REGION_CHANNEL_WIDTH` is removed (its final DEF is unchanged), and the specification gives the
  hold buffers of its final layout by class.

## Release 1.3

Release 1.3 adds the compact derivative, `needlefish_compact`: release 1.2's function, functional ECO 1 included, taken
through a full build of its own at 850 MHz on a die of 240.192 x 151.74 um, 16.8% smaller than the block's. Its
floorplan is planned again for the smaller outline (specification, Compact derivative): the band between the bank rows
is too low for stacked memories, so the region and filter memories stand in one row across its middle, each facing its
lane's logic. Its scan chains visit their flops one clock leaf at a time, so that FF hold is met with margin by the flow
itself, and it carries 648 spare cells for metal-only ECOs. The RTL and bench are release 1.2's, and release 1.1 and
release 1.2 build unchanged. `make signoff` and `make release` build and judge all five configurations.

Release 1.3 is commit 7ea3edf. Its release run (run 015) rebuilt all five layouts from a fresh clone with an empty build
folder and an empty home by `make release`, which for each grade runs release 1.1's flow, views, own checks and
sign-off, then functional ECO 1's, and last the compact derivative's, each with the release bars:

    SIGNOFF PASS needlefish_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative and both ECO layouts are signed off. The release 1.1 configurations fail only the rtl item that
`signoff/pending` lists with a 'tool:' reason (tried again with the command's version 1.6d, with the same result), as in
release 1.2. On the derivative's netlist the same item passes. The project's own checks passed on all five layouts in
the same run, which took 123 minutes on 8 cores; its record is run 015, and run 014 records the derivative's floorplans.
All five final layouts are byte for byte those of the development runs. CI (`make ci` on a fresh clone, empty home)
passed in 16 minutes at 6 threads beside the release run.

![Compact derivative, routed](runs/014-layout-final.png)

The derivative's routed layout in run 014: the bank rows north and south in facing pairs, the memory row across the
middle of the band (region memories at the west, filter memories at the east), the event ports' registers in the west
strip above and below it, and the reserved M7 bands in red. `make GRADE=compact routed-picture` draws it.

### Compact derivative (`needlefish_compact`)

| Target | Limit | Figure (runs 014 and 015) | Source |
|---|---|---|---|
| Die area | at most 36,500 um2, 1.6 to 1 | 36,446.7 um2: die 240.192 x 151.74 um, core 235.872 x 147.42 um | sign-off goal, floorplan check |
| Utilization | start at most 63% | 61.5% at the floorplan, 65.1% final (65.6% by sign-off, taps included) | floorplan, `flow-utilization` |
| Setup, functional, SS with OCV | 1,176 ps, no violation | +211.0 ps | sign-off |
| Setup, scan shift, SS | 10 ns, no violation | +4.50 ns | sign-off |
| Hold, both modes, FF | at least +10 ps | +12.4 ps | sign-off goal |
| Static IR drop | 3% a rail | VSS 1.72%, VDD 0.72% (estimate) | sign-off `ir` with `macro_mw` |
| Cells | (about 50,000 planned after scan) | 45,940 synthesized, 58,810 placed | sign-off |
| Spare cells | about 1% of the cells, in islands | 648 and 24 tie cells (1.1%) in 24 islands | floorplan check |
| Hold buffers | margin from the flow; ECO 1's round added 4,396 | 4,838 in the flow, none after routing | flow logs |
| Scan chains | 16, within one flop of each other | 887 to 888 flops, every chain shifts | own checks |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9032 and 0.9032 | bench `test=workload`, sign-off bench and gatesim |
| Lookup latency | at most 6 cycles | 5 at every bank | bench `test=latency` |
| Walker wait at a bank | at most 8 cycles | 8 | bench `test=walker_wait` (goal) |
| Global route, DRC, LVS, router | no overflow, nothing beyond stock blocks | 0 edges (M6 at a 15% reserve), 0, pass, 0 markers | flow gate, sign-off |
| Power in the workload | (none) | 112.2 mW (estimate) | sign-off |

### What changed from 1.2

- The compact derivative, with its own configuration (`signoff/needlefish_compact.toml` with its locked limits and a
  generated file of bump feed points), settings (`flow/compact.mk`) and build folder (`make GRADE=compact ...`). Its
  outline rule replaces the requirements' for this configuration (specification, Compact derivative).
- Flow, shared by all configurations but leaving the earlier layouts unchanged (the 850 MHz part rebuilt to global route
  byte for byte): a memory row as a second macro style, spare islands, the scan order by clock leaf after the tree, a last
  round on extraction that can mend single hold endpoints, and a memory clock feed that leaves unclocked registers out.
- Checks: the floorplan check takes a configuration's own outline, macro row, port regions, spares, chain balance and
  scan port buffers, and runs on the derivative's final layout too; a utilization script; the clock check leaves the
  spare flops out. The five check scripts read the flow settings through one reader that follows included files.
- Sign-off configurations: the sections that all share (memory models, the extra bench, the scan ports) stand in a file
  of their own. The rtl item's two 'tool:' rows were tried again with the command's version 1.6d and stay open.
- The derivative's plan review added rows D1 to D5 to the design review.

## Release 1.2

Release 1.2 adds functional ECO 1 to both grades: a walker lookup that waits at a pattern bank now wins it within 8
cycles, under any update traffic, where in release 1.1 it could wait without bound. The ECO is a scripted change of each
grade's signed-off release 1.1 layout. The frozen RTL and scripts still rebuild release 1.1, the RTL and bench changes
are the patches in `eco/`, and the ECO layouts have their own sign-off configurations, `needlefish_eco1` and
`needlefish_1g_eco1`. `make signoff` and `make release` build and sign off all four.

Release 1.2 is commit 2ae2a07. Its release run (run 013) rebuilt all four layouts from a fresh clone with an
empty build folder by `make release`, which for each grade runs release 1.1's flow, views, own checks and sign-off, then
the ECO's copy, synthesis, layout stage, views, own checks and sign-off, each with the release bars:

    SIGNOFF PASS needlefish_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_1g_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL needlefish_1g (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Both ECO layouts are signed off. The release 1.1 configurations fail one item alone: the register-by-register check of
`u_filter.filter_hit_q`, which `signoff/pending` lists as a fault of the sign-off command (see What changed from 1.1),
and with the release bars an open item fails. So release 1.2 does not give SIGNOFF PASS on all four configurations, and
the release 1.1 layouts rest on run 011's sign-off. The project's own checks passed on all four layouts in the same run.
The run took 95 minutes on 8 cores; its record is run 013. CI (`.ci/run` on a fresh clone, empty home) passed on the
release commit in 14 minutes.

![Final routed layout](doc/layout.png)

The 850 MHz part's release 1.1 layout in run 010: the bank rows north and south in facing pairs, the region memories at
the west end of the central band with the event ports' registers beside them, the filter memories at the east end, and
the reserved M7 bands in red. Wires and supply straps are left out so that the cells show. `make routed-picture-to-doc`
draws it. Its ECO layout looks the same, with about 2,200 logic cells and 4,400 hold buffers more among 64,497
(`runs/012-layout-eco1.png`).

### Functional ECO 1

| Target | Limit | 850 MHz ECO (`needlefish_eco1`) | 1 GHz ECO (`needlefish_1g_eco1`) | Source |
|---|---|---|---|---|
| Walker wait at a bank | at most 8 cycles, any traffic | 8 | 8 | bench `test=walker_wait` (goal), sign-off bench and gatesim |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9032 and 0.9032 | 0.9032 and 0.9032 | bench `test=workload` |
| Lookup latency, no contention | at most 6 cycles | 5 at every bank | 5 at every bank | bench `test=latency` |
| Setup, functional, SS | 1,176 ps / 1,000 ps | +140.7 ps | +62.1 ps | sign-off |
| Setup, scan shift, SS | 10 ns | +4.57 ns | +4.57 ns | sign-off |
| Hold, both modes, FF | at least +10 ps (this ECO) | +10.6 ps | +11.3 ps | sign-off |
| Frozen: pins, pin order, outline, placement, clock tree | unchanged but for listed exceptions | passed, 1,084 and 22 exceptions | passed, 1,302 and 22 exceptions | sign-off `frozen` |
| Equivalence with the patched synthesis | register by register | passed | passed | sign-off `equiv` |
| Cells added, removed, resized, moved | keep the change small | 6,643, 1,083, 2,921, 1 | 6,804, 1,302, 2,702, 0 | sign-off `frozen` figures |
| Of the added, hold buffers | (none) | 4,396 | 4,149 | ECO repair round |
| Nets routed again | only touched nets | 4,592 (edit), 13,994 (repair) | 5,791 (edit), 13,127 (repair) | ECO stage |
| New registers in the scan chains | every chain shifts | 22; all 16 chains pass | 22; all 16 chains pass | own check |
| Static IR drop | 3% a rail | 1.64% (estimate) | 1.93% (estimate) | sign-off `ir` |
| Power in the workload | (none) | 111.6 mW (estimate) | 131.4 mW (estimate) | sign-off |

The figures are those of run 013, which equal run 012's (the layouts are byte for byte the same). The hold target is the
ECO's own: a flat top reads a block's hold 4 to 6 ps worse than the block alone, so the repair round held it to 12 ps on
extraction.

### What changed from 1.1

- Function, as ECO 1 on both grades: a bank lets walker reads go ahead of every drain of its write buffer that no
  write-back forces, and finds forced drains one cycle ahead; the update pipes stall a pair whose slot would touch a bank
  where a walker loses a cycle to an update, and, after seven such cycles, where both walkers wait; their buffer estimate
  no longer counts on a full buffer draining while a walker asks. The specification derives the bound. The workload's
  rate falls from 0.9285 to 0.9032 (see Known limitations).
- Verification: the Murphi pipeline model takes the ECO's rule under a constant and checks the bound in its stage names;
  a new bench run in the ECO's copy hammers one bank and measures every probe lookup's wait (8 on the ECO, 158 on
  release 1.1's RTL, which fails it); the rule's plan review added rows E1 and E2 to the design review.
- Sign-off: the `[[retimed]]` entry for `u_filter.filter_hit_q` is gone. The two registers were never moved, and their
  cones prove equal to the RTL's equations in every netlist (`make filter-hit-proof`, on every final netlist of
  `make signoff`). The register-by-register item still reports them apart in the release 1.1 configurations, so it
  stands in `signoff/pending` as a fault of the command there; the ECO configurations pass it.
- Interface: port 1's event in a configuration packet's own pair is taken with the registers' old values (the notes had
  said otherwise; the RTL of both releases behaves so).

### Release 1.1 layouts

Release 1.1 is commit 48769ee. Its release run (run 011) gave SIGNOFF PASS with the release bars on
`needlefish` and `needlefish_1g` (29 passed each), with the `[[retimed]]` entry above in place. Release 1.2 rebuilds both
layouts unchanged; the tables give run 010's figures, which run 011 reproduced.

#### 850 MHz part (`needlefish`)

| Target | Limit | Release run | Source |
|---|---|---|---|
| Setup, functional, SS with OCV | 1,176 ps, no violation | +222.9 ps | sign-off |
| Setup, scan shift, SS | 10 ns, no violation | +4.57 ns | sign-off |
| Hold, both modes, FF | no violation | +5.5 ps | sign-off |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9285 and 0.9285, on the RTL and on the final netlist | bench `test=workload`, sign-off bench and gatesim |
| Lookup latency | at most 6 cycles at every bank | 5 at every bank, on the RTL and on the final netlist | bench `test=latency`, sign-off bench and gatesim |
| Size | about 50,000 cells after scan (estimate) | 45,044 synthesized, 58,937 placed with buffers | sign-off |
| Outline | 1.6:1 at 50% starting utilization, frozen | die 263.52 x 166.32 um (43,829 um2), 54.3% routed | sign-off goals, floorplan check |
| Reserved M7 tracks | a third, nothing drawn in them | 11 bands, 33.4% of the tracks, empty | own check |
| Signal layers | M1 to M7 | M1 to M7 | sign-off |
| SLVT share | at most 35% of cells | 1.4% | own check |
| Clock skew and slew at TT | 30 ps and 60 ps (plan) | 19.9 ps and 45.5 ps | own check |
| Static IR drop | 3% a rail | VSS 1.64%, VDD 0.76% (estimate) | sign-off `ir` with `macro_mw` |
| Global route, DRC, LVS, router | no overflow, nothing beyond stock blocks | 0 edges, 0, pass, 0 markers | flow gate, sign-off |
| Scan shift, every chain | each of 16 chains returns its pattern | passed | own check |
| Power in the workload | (none) | 111.2 mW (estimate) | sign-off |

#### 1 GHz grade (`needlefish_1g`)

| Target | Limit | Release run | Source |
|---|---|---|---|
| Setup, functional, SS with OCV | 1,000 ps, no violation | +77.8 ps | sign-off |
| Setup, scan shift, SS | 10 ns, no violation | +4.57 ns | sign-off |
| Hold, both modes, FF | no violation | +5.9 ps | sign-off |
| Port budgets | 590 ps west, 470 ps `req_*`, as at 850 MHz | met; worst input `ev0_data[44]` at +77.8 ps | sign-off |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9285 and 0.9285, on the RTL and on the final netlist | bench, sign-off bench and gatesim |
| Lookup latency | at most 6 cycles at every bank | 5 at every bank | bench, sign-off bench and gatesim |
| Size | (the 850 MHz part's) | 45,041 synthesized, 61,114 placed with buffers | sign-off |
| Outline, pins, bands, grid | the 850 MHz part's | the same die; abstract equal to the 850 MHz part's in size, pins and obstructions | sign-off goals, abstract check |
| Reserved M7 tracks | a third, nothing drawn in them | 11 bands, 33.4% of the tracks, empty | own check |
| SLVT share | at most 35% of cells | 0.8% | own check |
| Clock skew and slew at TT | 30 ps and 60 ps (plan) | 22.0 ps and 46.3 ps | own check |
| Static IR drop | 3% a rail, memories scaled to 1 GHz | VSS 1.94%, VDD 0.98% (estimate) | sign-off `ir` with `macro_mw` |
| Global route, DRC, LVS, router | no overflow, nothing beyond stock blocks | 0 edges, 0, pass, 0 markers | flow gate, sign-off |
| Scan shift, every chain | each of 16 chains returns its pattern | passed | own check |
| Power in the workload | (none) | 130.9 mW (estimate) | sign-off |

Figures that involve the SRAM macros rest on their abstract and typical-only models, so they are estimates. The runs
table and each run's record are in `runs/`, and the hand-off to chip integration is described in the integration notes.

### What changed from 1.0, and why

- The 1 GHz grade. Its sign-off configuration `needlefish_1g` holds the grade's locked limits (1,000 ps, the same port
  budgets in absolute time, a 3% drop limit with the memory estimates scaled to 1 GHz). `make GRADE=1g ...` builds it in
  a folder of its own, and `make signoff` and `make release` run both grades. The release 1.0 layout timed at 1,000 ps
  missed by 46.3 ps on 101 endpoints; the specification's 1 GHz section classifies them and gives the fix of each class.
- RTL, with the function and the bench unchanged: the statistics counters keep the successor of their upper half in a
  register, so no 32-bit carry ripples; the request queue's free count lets `req_ready` pick between prepared values; the
  event ports' clock gates no longer wait for the push, which came from the input pins.
- Floorplan, same outline, pins, bands and grid: the east region memories are mirrored like the west ones, so that
  each faces its own logic, and the event ports' registers are held in the west strip beside the middle of the edge.
  Both grades' global routes had overflowed over the region memories (run 009); both now route without overflow.
- Flow: the flow mode times `scan_en` from the clock edge with a fanout limit for its tree, since sign-off holds it in
  `func` and gives it 5 ns in `shift`; the global-route gate reads the markers of the last route itself, after a route
  that stored none had repeated an earlier route's overflow into its report.
- The 850 MHz part, built and signed off again on all of these changes, has 222.9 ps of setup at SS where release 1.0
  had 138.3 ps, and 5.5 ps of hold at FF where it had 8.7 ps.
- Sign-off configuration: both grades share one file for the outline goals, macros, scan and power sources. Two registers
  of the filter are listed under `[[retimed]]`, because the register-by-register check no longer matched their next
  state after the resynthesis, while the equivalence check proves the netlist equal to the RTL (run 010).

## Known limitations

- The memories are the kit's abstracts. Their timing comes from typical-only views with a 10% derate, their power from
  their Liberty plus `macro_mw`, and the GDS holds them as empty cells, so slack into and out of the memories, power and
  the static drop are estimates, and the memories have had no DRC or LVS of their own.
- In the release 1.1 layouts a walker's wait at a bank is unbounded under sustained update traffic to that bank, because
  the update pair always goes first. ECO 1 bounds it at 8 cycles. The lookup limit of 6 cycles is stated without
  contention, and the bench measures 5 at every bank.
- ECO 1's rule costs the sustained workload 2.5 points, to 0.9032 events a cycle a port. The requirements' workload is the
  bench's seed 1; over seeds 1 to 22 of the same workload the ECO's RTL gives 0.8865 to 0.9070, 9 of them under 0.9
  (release 1.1: 0.9200 to 0.9324). No form of the rule that keeps the bound was found to cost less (design review, E1).
  With 12 banks the ECO's workload runs at 0.7910.
- At 12 banks, an accepted configuration, the workload runs at 0.8518 events a cycle a port (`make bench-12` at commit
  616d2a0), under the 0.9 that the requirements state for 16 banks.
- Four mutants survive the design's bench in both grades: the two argued equivalent at the ports in the testbench notes,
  and two in the counters' upper half, which a test reaches only after 65,536 events on one counter. The bench is kept as
  it stood at release 1.0, so a second bench, `tests/counter_tb.sv` (`make counter-bench`), counts past the carry and
  catches both (20 of 20 mutants in control logic). Sign-off counts it everywhere but at a release, where only the
  design's own bench counts.
- In the ECO configurations the design's bench catches 26 of 30 mutants and 19 of 20 in control logic (run 013). The
  survivors 2, 21 and 29 make one bank's buffer estimate or forced-drain prediction more cautious, which costs only a
  little throughput or walker wait there and stays within every bound that the bench checks; 10 inverts a clock gate's
  scan enable, and 110 the reset value of one bank's `forced_q`, which the memory sweep after reset clears.
- The Murphi model of the update pipeline was checked exhaustively only at pipeline depths of 1 to 3 stages (1, 3 and 4
  for the fold), shorter than the RTL's (see the specification, Model checking). The ECO's walker turn was checked in
  it with one buffer entry and one fold; the other folds did not finish in five minutes.
- In the release 1.1 layouts hold at FF is +5.5 ps (850 MHz) and +5.9 ps (1 GHz), on scan hops, just over the flow's
  5 ps margin. Flat timing at a top has read hold inside a block a few ps worse than the block alone. The ECO layouts
  hold at least 10 ps.
- The sign-off command's register-by-register item gives its verdict on `u_filter.filter_hit_q` by its own random draw:
  on one netlist some `--seed` values prove every register equal and others find the two flags apart, in all six
  configurations (run 018). Its default draw fails release 1.1's two configurations and ECO 2, so they
  stand in `signoff/pending` with a 'tool:' reason and end SIGNOFF OPEN, not PASS (FAIL with the release bars). The
  checks that stand in compare with the RTL itself: `make filter-hit-rtl-proof`, `make cosim`, and `make equiv-final`
  or, for ECO 2, `make eco2-equiv-synth` with sign-off's equiv item. The item's pass on the other three configurations is
  the default draw's too; they fail it under seeds 7 and 8.
- No top has timed either grade's views, routed through the bands or timed scan shift with the constraints by mode.
- ECO 1 adds 22 registers to two (850 MHz) or four (1 GHz) of the 16 scan chains, which no longer have equal lengths
  (the integration notes list them). The compact derivative's chains are rebuilt and differ by one flop at most.
- The compact derivative carries ECO 1's rate (0.9032, 9 of 22 seeds under 0.9) and its mutant survivors. It replaces
  the requirements' outline rule (50% starting utilization, fixed at RTL freeze) with its own, starts at 61.5% and ends
  at 65.1% by the project's script (65.6% by sign-off, which counts the taps). At the platform's 25% reserve its
  floorplan left 0 or 1 global-route edge one track over, so the final build keeps M6 at a 15% reserve, and its
  tightest area is near 100% of what detailed routing can fill. A larger netlist on this outline would need its
  channels planned again.
- An island of spares covers a fix of about ten gates and two registers; a fix the size of ECO 1 needs the base layers.
  ECO 2 took seven spares from islands 20 and 22, which have no AO22 left.
- No top has used the compact derivative's views or ECO 2's; their pins, bands and straps differ from the block's
  (integration notes, Compact derivative).
- ECO 2's route is run only on the nets whose pins changed, with every other net held, but the router still moved 6 held
  nets a little (a jog or a via each) to make way, so sign-off counts 28 nets rerouted for 22 touched.
- With ECO 2's bit set a walker's wait is unbounded; the bench sees 41 cycles. Every CONTROL write loads the bit, so
  software that wrote unused CONTROL bits as ones now sets it.
- ECO 2's bench observes the block at its ports only, as sign-off requires, and times the bit's change from the write's
  response with offsets measured on the design. A copy whose bit clears one cycle late fails it (`make GRADE=compact
  eco2-late-clear`, run 018); it had survived the bench before the model's counterexamples joined it as cases.
- The simulator and Verilator give the ECO copies' workload different event rates (0.9038 and 0.9032, and 0.9268 and
  0.9263 with ECO 2's bit set), though they agree on release 1.1's (0.9285). The frozen bench's workload draws from its
  random source in two arguments of one call (`offer_pair(..., next_stream_word(0, stimulus.below(16)), ...,
  next_stream_word(1, stimulus.below(16)))`, and `event_word(page, 7'(stimulus.below(127)), stimulus.percent(50))`),
  whose order SystemVerilog leaves open, so the two simulators build different event words from one seed. With the
  draws taken in order into variables, both give 0.9038 (run 018). Sign-off runs the bench in Verilator, whose figures
  the documents quote, and the bench stays as frozen.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench as sign-off runs it, with coverage and mutants, the bench at 12 banks, and for each grade the flow
through placement, the floorplan check (with its two bad cases for the 850 MHz part), equivalence of the placed netlist
with the RTL, and the early sign-off run; then it applies ECO 1's patches to a copy and runs the ECO configuration's
lock, design and bench on it, and the same for ECO 2's copy; then the compact derivative's flow through placement, its
floorplan check, its bump feed points against the committed file and its early sign-off run. These run as three streams
side by side on 15 cores: the bench with coverage and mutants, the other benches, and the flows. Every target works on the 850 MHz part unless `GRADE=1g`
or `GRADE=compact` is given, and each builds in its own folder (`build/needlefish`, `build/needlefish_1g`,
`build/needlefish_compact`). Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL, as sign-off runs them |
| `make sim` | every bench run in both simulators |
| `make bench-12` | the ordering, random and workload runs at 12 banks |
| `make counter-bench` | the second bench, which counts past the counters' 16-bit carry |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/needlefish` |
| `make early` | the early sign-off run on the placed DEF |
| `make layout` | the whole flow to GDS with the ECO stage and the hand-off views |
| `make signoff` | for both grades in turn and then the derivative: `make layout`, the project's own checks on the final layout, and the sign-off command, with each grade's ECO after it |
| `make release` | the same, with the sign-off command's release bars |
| `make signoff-grade` | `make signoff` for one grade |
| `make analysis` | the memory clock lead and the hold endpoints by class on the final layout |
| `make analysis-setup` | the setup endpoints under a window, by unit and cause |
| `make handoff-figures` | the figures of the timing views that the integration notes quote |
| `make model` | the Murphi models of the update ordering (needs the Debian package rumur; outside CI) |
| `make eco1-source` | the ECO's copy of the RTL, bench and design descriptions, with both patches of `eco/` applied |
| `make eco1-bench` | the ECO configuration's lock, design and bench on that copy, as CI runs it |
| `make eco1-layout` | the patched RTL's synthesis and the ECO stage on the grade's release 1.1 database |
| `make eco1-signoff-grade` | the ECO's layout, views, own checks and sign-off for one grade |
| `make filter-hit-proof` | the proof of the filter's hit flags on a final netlist (`FILTER_NETLIST=...`) against a written reference |
| `make filter-hit-rtl-proof` | the same cones against the RTL's own, cut at every register (`FILTER_RTL_DIR=...` for a patched copy) |
| `make cosim` | the bench with the RTL and the routed netlist in lockstep, comparing the hit flags and every output |
| `make equiv-final` | the routed netlist against the RTL with the equivalence checker |
| `make GRADE=compact signoff-grade` | the derivative's layout, views, own checks (with its floorplan check and utilization on the final layout) and sign-off |
| `make eco2-bench` | ECO 2's lock, design and bench on its patched copy (ECO 1's patches, then `eco/eco2_*.patch`), as CI runs it |
| `make GRADE=compact eco2-layout` | ECO 2's metal-only stage on the derivative's signed-off database (`flow/eco2.tcl`, `eco/eco2_patch.tcl`) |
| `make GRADE=compact eco2-signoff-grade` | ECO 2's layout, views, own checks with the used spares as logic, and sign-off |
| `make GRADE=compact eco2-picture` | the pictures of the ECO layout with the used spares and the routed nets highlighted |
| `make eco2-rate-seeds` | the workload with ECO 2's bit set over seeds 1 to 22, each judged against 0.9 (outside CI, about 7 minutes) |
| `make GRADE=compact eco2-late-clear` | a copy of ECO 2 whose bit clears one cycle late, which must fail `test=update_first` (outside CI) |
| `make GRADE=compact eco2-equiv-synth` | ECO 2's synthesis against its patched RTL with the equivalence checker |
| `make GRADE=compact power-sources-update` | the derivative's bump feed points, generated into `signoff/needlefish_compact_power.toml` |

`build/` may be a link to a scratch folder. Every stage is redone when the content of its inputs changes (the thread count
`TOOL_THREADS` is one of them, 8 by default), and a whole `make release` from an empty folder takes about two hours on 8
cores for the six configurations, most of it in the sign-off command. ECO 2's layout stage needs the derivative's routed
database, so it runs in `make signoff` and `make release` and not in CI.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD,
Yosys (for the cut of the filter's RTL) and KLayout, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions.
Only a SIGNOFF PASS from `signoff run signoff/needlefish.toml` signs the 850 MHz part off, from
`signoff run signoff/needlefish_1g.toml` the 1 GHz grade, from `needlefish_eco1.toml` and `needlefish_1g_eco1.toml`
their ECO layouts, from `needlefish_compact.toml` the compact derivative, and from `needlefish_compact_eco2.toml`
its ECO 2 layout.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins
- `doc/interface.rst`: ports, registers, formats, event order and reset, complete enough to verify from
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the hand-off views and what the top level must know
- `runs/`: the table of runs and a record of each run that decided something
