# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block with 22 SRAM macros around a bank crossbar: two event
ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a request queue.

![B0 revision, routed, with the reserved M7 bands (run 021)](doc/layout_b0.png)

The B0 revision (`needlefish_b0`) is the 850 MHz block to take. It rebuilds both functional ECOs in full in the frozen
263.52 x 166.32 um outline, with the pins, M7 bands, supply grid and bump feed points of the signed-off 850 MHz layout,
the two-port memories' clocks gated per port, scan chains within one flop of each other and 24 islands of spare cells.
The earlier layouts stay released: release 1.1's 850 MHz part and 1 GHz grade (`needlefish`, `needlefish_1g`), functional
ECO 1 on each (`needlefish_eco1`, `needlefish_1g_eco1`), the compact derivative on a 16.8% smaller die
(`needlefish_compact`) and functional ECO 2 on it as a metal-only change (`needlefish_compact_eco2`).

## Release 1.6

Release 1.6 is commit 9c81990. It adds the B0 revision and rebuilds the six released configurations unchanged. B0
meets every limit but one: its cells take 9,496.0 um2 (limit 9,700, `needlefish_eco1` 10,015.2) and it draws 101.5 mW
(limit 106.0, 111.6), with the two-port memories at 1.91 to 2.13 mW each instead of 4.72, but its standard cells draw
18.50 mW against 18.3 (19.30). Sign-off passes every other item on B0, the rtl item included, and `signoff/pending`
lists that miss, so B0 ends SIGNOFF OPEN, and FAIL with the release bars (run 021). Its abstract equals
`needlefish_eco1`'s in pins and obstructions (run 022).

The release run (run 022, `make release` on a fresh clone) rebuilt all seven layouts: the six released final DEFs
equal release 1.5's and B0's equals run 021's, and `needlefish_eco1`, `needlefish_1g` and `needlefish_compact` got
release 1.5's verdicts. Four sign-off runs side by side ran the machine out of memory, so `needlefish`,
`needlefish_1g_eco1`, `needlefish_compact_eco2` and `needlefish_b0` got no verdict in the chains, and release 1.6 has
not passed one `make release` within four hours. A lone run on the same build then gave B0 SIGNOFF FAIL with the
release bars on standard-cell power alone, its record item passing; the other three verdicts below are run 019's on
the same layouts.

| Figure | Target | `_b0` (021) | `_eco1` (019) | `_1g_eco1` (019) | `_compact` (019) | `_compact_eco2` (019) | `needlefish` (019) | `_1g` (019) |
|---|---|---|---|---|---|---|---|---|
| clock period | 1,176 ps (1 GHz: 1,000) | 1,176 | 1,176 | 1,000 | 1,176 | 1,176 | 1,176 | 1,000 |
| setup slack, func SS (ps) | >= 0 | +225.2 | +140.7 | +62.1 | +211.0 | +213.4 | +222.9 | +77.8 |
| hold slack, FF (ps) | >= +10 (B0, ECOs, derivative) | +11.3 | +10.6 | +11.3 | +12.4 | +12.4 | +5.5 | +5.9 |
| events a cycle, each port | >= 0.9 | 0.9032 | 0.9032 | 0.9032 | 0.9032 | 0.9032 | 0.9285 | 0.9285 |
| lookup / walker wait (cycles) | <= 6 / <= 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / - | 5 / - |
| die area (um2) | <= 43,828.7 (derivative 36,500) | 43,828.6 | 43,828.6 | 43,828.6 | 36,446.7 | 36,446.7 | 43,828.6 | 43,828.6 |
| standard-cell area (um2) | <= 9,700 (B0) | 9,496.0 | 10,015.2 | 10,201.4 | 9,721.6 | 9,721.6 | 9,657.6 | 9,847.3 |
| power in the workload (mW) | <= 106.0 (B0) | 101.5 | 111.6 | 131.4 | 112.2 | 112.2 | 111.2 | 130.9 |
| standard-cell power (mW) | <= 18.3 (B0) | 18.50 (miss) | 19.30 | 22.93 | 19.86 | 19.86 | 18.84 | 22.49 |
| static drop, worst rail | <= 3% | 1.24% | 1.64% | 1.93% | 1.72% | 1.72% | 1.64% | 1.94% |
| verdict with the release bars | SIGNOFF PASS | FAIL (standard-cell power, listed; run 022) | PASS | PASS | PASS | FAIL (rtl, tool) | FAIL (rtl, tool) | FAIL (rtl, tool) |

Each column names the run that made its figures: run 021 built and signed off B0, and run 019 (release 1.5) the six
released layouts. Run 022 rebuilt every one of them with the same final DEF. Power and drop are estimates, since the memories
are the kit's abstracts with figures from their Liberty and the specification's estimates.

## Open items

- Release 1.6's run: four configurations got no verdict in run 022 (memory); `make release` now lets at most two
  sign-off runs go at once, which has not run in full.
- B0's standard-cell power, 18.50 mW against 18.3: a balanced tree, power recovery by resizing and dropping the
  floorplan's repair were tried and did not reach it; the registers' clock edges, which the RTL's gating decides, are
  what is left (specification, B0 revision, Results; `signoff/pending`).
- B0's hold buffers, 4,512 against the project's 4,400, and its functional hold classes, whose causes (skew between
  clock-gate branches under the derates, and the banks' memory clock lead) are found but not fixed at the cause: the
  fixes tried broke the tree's skew and slew targets (run 021).
- The equivalence checker gives no answer on B0's bad case with a filter memory's gate on the other memory's enable
  (`b0-equiv-gate-bad` fails with exit 2); the lockstep runs catch it (`b0-cosim-gate-bad`).
- Release 1.1's two configurations and ECO 2 are not signed off: sign-off's rtl item gives its verdict on
  `u_filter.filter_hit_q` by its own draw (run 018), so `signoff/pending` lists it with a 'tool:' reason, and
  `filter-hit-rtl-proof`, `cosim` and `equiv-final` (for ECO 2, `eco2-equiv-synth` with sign-off's equiv item) stand in.
- The memories are the kit's abstracts, so their timing, power and the drop are estimates; DRC runs on sampled windows;
  the kit has no device-level LVS. No top has used any of the views.
- Known from earlier releases and kept: ECO 1's rate over other seeds (9 of 22 under 0.9), the rate at 12 banks, the
  mutant survivors that the release bars count (doc/releases.rst), and the frozen bench's workload, which draws its
  random source in an order that differs between simulators (run 018).

## Use

    make ci                       # the test command, which CI runs through .ci/run
    make GRADE=b0 signoff-grade   # B0 from the RTL to GDS, views, own checks and sign-off, in build/needlefish_b0
    make release                  # all seven configurations from an empty build folder, with the release bars

`make ci` runs three streams side by side on 15 cores: the bench with coverage and mutants; the bench at 12 banks and the
ECO copies' benches; and the flows through placement with their floorplan checks, equivalence and early sign-off for the
850 MHz part, the 1 GHz grade and the derivative. On fresh clones it took 17.4 minutes (commit 40cb5fc, beside B0's
checks) and 21.4 minutes (commit db48226, beside a sign-off run); alone it took 18.6 minutes at release 1.5. B0's flow is not in
it: B0 shares the 850 MHz outline and floorplan that CI checks, and its own flow, checks and sign-off run in
`make signoff` and `make release`.

`GRADE` is `850` (default), `1g`, `compact` or `b0`, each building in `build/NAME`; `build/` may be a link to a scratch
folder. A stage is redone when the content of its inputs changes, the thread count included, and figures repeat exactly
only at a fixed count (8 for every released layout). `make release` runs four chains side by side at 8 threads:

| Chain | Configurations |
|---|---|
| 850 | `needlefish`, then `needlefish_eco1` on its layout |
| 1g | `needlefish_1g` (its views wait for the 850 MHz abstract that its own is held to), then `needlefish_1g_eco1` |
| compact | `needlefish_compact`, then `needlefish_compact_eco2` on its layout |
| b0 | `needlefish_b0`, its memories' power against their estimates, then its abstract against `needlefish_eco1`'s |

It ends by holding the six released layouts' final DEFs to release 1.5's SHA-256 sums (`runs/019-def-sums.txt`). Other
targets: `make bench`, `make sim` (both simulators), `make place`, `make layout`, `make early`, `make analysis`,
`make analysis-setup`, `make handoff-figures`, the ECOs' `eco1-*` and `eco2-*` targets, and B0's checks `b0-memory-feeds`,
`b0-memory-power`, `b0-abstract`, `b0-cosim-gate-bad` and `b0-equiv-gate-bad`. The checks that stand in for sign-off's
rtl item are `filter-hit-rtl-proof`, `cosim` and `equiv-final`.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD,
Yosys (for the cut of the filter's RTL) and KLayout, plus the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps they run. Only SIGNOFF PASS from
`signoff run signoff/NAME.toml` signs a configuration off.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins, and the B0 revision
- `doc/interface.rst`: ports, registers, formats, event order and reset, complete enough to verify from
- `doc/integration.rst`: the hand-off views and what the top level must know
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/releases.rst`: each release's commit, run and changes, newest first
- `runs/`: the table of runs and a record of each run that decided something
