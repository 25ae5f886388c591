# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block with 22 SRAM macros around a bank crossbar: two event
ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a request queue.

![B0 revision, routed, with the reserved M7 bands (run 023)](doc/layout_b0.png)

The B0 revision (`needlefish_b0`) is the 850 MHz block to take. It rebuilds both functional ECOs in full in the frozen
263.52 x 166.32 um outline, with the pins, M7 bands, supply grid and bump feed points of the 850 MHz layout, the
two-port memories' clocks gated per port, scan chains within one flop of each other and 24 islands of spare cells.
The other layouts stay: release 1.1's 850 MHz part and 1 GHz grade (`needlefish`, `needlefish_1g`), functional ECO 1
on each (`needlefish_eco1`, `needlefish_1g_eco1`), the compact derivative on a 16.8% smaller die (`needlefish_compact`)
and functional ECO 2 on it as a metal-only change (`needlefish_compact_eco2`).

## Release 1.7

Release 1.7 is commit aee0e6d. The filter now places a page's tag by a slot that flips each offset bit with the region
bit at the mirrored place, so that streams at equal offsets in regions whose bits 8:0 differ keep their tags apart (the
interface note, Learning, gives which offsets two regions share); the locked bench checks it with copies between two
regions. The filter is shared RTL, so run 023 laid out all seven configurations again from it and signed each off (the
release notes give the other changes). The derivative's M7 bands now hold 1,260 of its 3,753 tracks, at least a third,
and both band checks fail below a third.

With the release bars, sign-off passes `needlefish_eco1`, `needlefish_1g_eco1` and `needlefish_compact`, and the B0
revision `needlefish_b0` (29 passed). B0 meets every limit: its cells take 9,571.5 um2 (limit 9,700, `needlefish_eco1`
10,039.5), it draws 101.3 mW (limit 106.0, 111.9) and its standard cells 18.295 mW (limit 18.3, 19.55), and its abstract
equals `needlefish_eco1`'s. Release 1.1's two configurations and ECO 2 end SIGNOFF OPEN on the rtl item that
`signoff/pending` lists as a fault of the command, and were not run with the release bars, which an open item fails.

| Figure | Target | `_b0` | `_eco1` | `_1g_eco1` | `_compact` | `_compact_eco2` | `needlefish` | `_1g` |
|---|---|---|---|---|---|---|---|---|
| clock period | 1,176 ps (1 GHz: 1,000) | 1,176 | 1,176 | 1,000 | 1,176 | 1,176 | 1,176 | 1,000 |
| setup slack, func SS (ps) | >= 0 | +199.1 | +69.3 | +28.3 | +196.8 | +198.4 | +222.5 | +60.2 |
| hold slack, FF (ps) | >= +10 (B0; derivative and ECO 2 goals; ECO 1 own aim) | +12.4 | +11.3 | +9.6 (own aim missed) | +12.4 | +12.4 | +5.9 | +5.3 |
| events a cycle, each port | >= 0.9 | 0.9032 | 0.9032 | 0.9032 | 0.9032 | 0.9032 | 0.9285 | 0.9285 |
| lookup / walker wait (cycles) | <= 6 / <= 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / 8 | 5 / - | 5 / - |
| die area (um2) | <= 43,828.7 (derivative 36,500) | 43,828.6 | 43,828.6 | 43,828.6 | 36,446.7 | 36,446.7 | 43,828.6 | 43,828.6 |
| standard-cell area (um2) | <= 9,700 (B0) | 9,571.5 | 10,039.5 | 10,045.2 | 9,727.0 | 9,727.0 | 9,692.7 | 9,659.4 |
| power in the workload (mW) | <= 106.0 (B0) | 101.3 | 111.9 | 131.1 | 112.3 | 112.3 | 111.4 | 130.5 |
| standard-cell power (mW) | <= 18.3 (B0) | 18.295 | 19.55 | 22.65 | 19.95 | 19.96 | 19.06 | 22.02 |
| static drop, worst rail | <= 3% | 1.24% | 1.65% | 1.93% | 1.71% | 1.71% | 1.65% | 1.93% |
| verdict | SIGNOFF PASS | PASS (release bars) | PASS (release bars) | PASS (release bars) | PASS (release bars) | OPEN (rtl, tool) | OPEN (rtl, tool) | OPEN (rtl, tool) |

Each figure is sign-off's (signoff 1.6d) on run 023's layout, whose final DEFs `runs/023-def-sums.txt` holds; run 025's
whole `make release` from a fresh clone of commit 315f378 gave the same DEFs and every figure again. Power and
drop are estimates, since the memories are the kit's abstracts with figures from their Liberty and the specification's
estimates.

## Open items

- B0's standard-cell power meets its limit by 0.005 mW (18.295 against 18.3) in this build; its figures repeat exactly
  only at 8 threads. Its hold buffers are 4,433 (4,341 from the flow's repair, 92 from the last round) against the
  project's 4,400, and its functional hold classes are buffered, not fixed at their cause (specification, B0 revision).
- B0's two west region memories' clock pins arrive 37 to 40 ps after the bank pins' mean, past the 30 ps that the other
  memories keep: the tree has no tap beside them between its trunk and the gates' leaf nets, so the tolerance is 45 ps
  and they keep some 15 to 25 ps of lead over the registers (run 023).
- `needlefish_1g_eco1` reads +9.6 ps of FF hold at sign-off, under the +10 ps that the project holds ECO layouts to
  (no limit of the configuration): its ECO round keeps 12 ps on the flow's extraction, and sign-off reads the fast
  corner up to 4 ps lower.
- ECO 1's cone search picks its taps by simulation: the 1 GHz grade's edits needed two witness states from the
  equivalence checker (`eco/eco1_1g_witness.json`). Sign-off's equiv item proves both ECO layouts equal to their
  synthesis; no check before sign-off shows that a tap is right.
- The equivalence checker gives no answer on B0's bad case with a filter memory's gate on the other memory's enable
  (`b0-equiv-gate-bad` fails with exit 2); the lockstep runs catch it (`b0-cosim-gate-bad`).
- Release 1.1's two configurations and ECO 2 are not signed off: sign-off's rtl item finds `u_filter.filter_hit_q`
  apart under its default draw and equal under others (runs 018 and 023; the same under the default draw again in
  run 026), so `signoff/pending` lists it with a 'tool:'
  reason, and `filter-hit-rtl-proof`, `cosim` and `equiv-final` (for ECO 2, `eco2-equiv-synth` with sign-off's equiv
  item) stand in.
- Release 1.1's bench is the locked one and cannot take the queue-depth check, so the mutant that holds the filter's
  pending-push count at 1 survives it (26 of 30 caught, one over the 85% bar); the ECO copies' bench catches it.
- `make release` cannot pass while the three rtl rows and `b0-equiv-gate-bad` stand. From a fresh clone of commit
  315f378, whose RTL differs from release 1.7's only in a comment, it ran in 1 h 56 min (run 025) and ended in
  failure on those four alone; the other four sign-off runs passed with the release bars, every other check passed
  and all seven final DEFs equal run 023's. The clone had no lock beside it, so its lock item was not applicable;
  in the working tree the lock item passes for all seven configurations.
- The memories are the kit's abstracts, so their timing, power and the drop are estimates; DRC runs on sampled windows;
  the kit has no device-level LVS. No top has used any of the views.
- No test holds a packet's response time to the interface note's figures (11 cycles to execution, 14 beside or
  behind an event): `make interface-probe` measured them in run 024 and judges nothing.
- Known from earlier releases and kept: ECO 1's rate over other seeds (9 of 22 under 0.9), the rate at 12 banks, and
  the frozen bench's workload, which draws its random source in an order that differs between simulators (run 018).

## Use

    make ci                       # the test command, which CI runs through .ci/run
    make GRADE=b0 signoff-grade   # B0 from the RTL to GDS, views, own checks and sign-off, in build/needlefish_b0
    make release                  # all seven configurations from an empty build folder, with the release bars

`make ci` runs three streams side by side on 15 cores: the bench with coverage and mutants; the bench at 12 banks and
the benches of the ECO copies and of B0's copy; and the flows through placement with their floorplan checks, the band
share's bad case, equivalence and early sign-off for the 850 MHz part, the 1 GHz grade and the derivative. On fresh
clones, each with an empty home, it passed in 16.2 and 14.9 minutes beside sign-off runs (commits 029ad94 and
aee0e6d), in 10.9 minutes beside a layout rebuild (722bc37) and in 15.7 minutes beside a whole `make release`
(7810212), and in 13.1 minutes alone (368d866, run 026). CI needs about 3.1 GB of disk for its checkout and
prints the free disk and memory before it starts. B0's flow, its own checks and its sign-off are not in CI: B0
shares the 850 MHz outline and floorplan that CI places and checks, and its layout runs in `make signoff` and
`make release`.

`GRADE` is `850` (default), `1g`, `compact` or `b0`, each building in `build/NAME`; `build/` may be a link to a scratch
folder. A stage is redone when the content of its inputs changes, the thread count included, and figures repeat exactly
only at a fixed count (8 for every released layout). `make release` runs four chains side by side at 8 threads:

| Chain | Configurations |
|---|---|
| 850 | `needlefish`, then `needlefish_eco1` on its layout |
| 1g | `needlefish_1g` (its views wait for the 850 MHz abstract that its own is held to), then `needlefish_1g_eco1` |
| compact | `needlefish_compact`, then `needlefish_compact_eco2` on its layout |
| b0 | `needlefish_b0`, its memories' power against their estimates, then its abstract against `needlefish_eco1`'s |

It ends by holding the seven layouts' final DEFs to run 023's SHA-256 sums (`runs/023-def-sums.txt`). Other targets:
`make bench`, `make sim` (both simulators), `make place`, `make layout`, `make early`, `make analysis`, `make
analysis-setup`, `make handoff-figures`, `make interface-probe` (run 024's measurements, which judge nothing), the ECOs'
`eco1-*` and `eco2-*` targets, and B0's checks `b0-memory-feeds`, `b0-memory-power`, `b0-abstract`, `b0-cosim-gate-bad`
and `b0-equiv-gate-bad`. The checks that stand in for sign-off's rtl item are `filter-hit-rtl-proof`, `cosim` and
`equiv-final`. ECO 2's patch for release 1.5's derivative layout, which the new layout no longer takes, runs at commit
9c81990 (release 1.6).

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
