# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block at 850 MHz with 22 SRAM macros around a bank crossbar:
two event ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a
request queue.

![Routed layout](doc/layout.png)

The picture shows the final routed layout of run 003 (commit dec810e, eco variant), drawn without wires, fill and supply
straps so that the cells show: the bank rows north and south in facing pairs, the region memories at the west end of the
central band, the filter memories at the east end, and the reserved M7 bands in red. Run 004 changed only the M8 and M9
straps among the flow's inputs, but its cells and wires differ in detail, and its layout has not been drawn.

## Targets and results

**SIGNOFF PASS.** Run 004 (commit 7333a3c, RTL frozen at e71da15 with PATTERN_BANKS = 16) gave `SIGNOFF PASS
needlefish: 29 passed` from `signoff run signoff/needlefish.toml`, and the project's own checks on its layout passed. The outline is core 259.2 x 162.0 um, die 263.52 x 166.32 um (43,829 um2). Global route still
leaves 9 overflow edges that detailed routing closes; that and the other open work are listed in the run record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional, SS with OCV | 1,176 ps, no violation | +138.5 ps | 004, sign-off |
| Setup, scan shift, SS | 10 ns, no violation | met (+4.45 ns in 003) | 004, sign-off |
| Hold, both modes, FF | no violation | +3.7 ps | 004, sign-off |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9285 and 0.9285, on the RTL and on the final netlist | bench `test=workload`, 004 sign-off gatesim |
| Lookup latency | at most 6 cycles at every bank | 5 at every bank, on the RTL and on the final netlist | bench `test=latency`, 004 sign-off gatesim |
| Size | about 50,000 cells after scan | 44,613 synthesized, 59,909 placed with buffers | 004 |
| Outline | 1.6:1 at 50% starting utilization | 50.4% at floorplan, 54.2% routed | 004 |
| Reserved M7 tracks | a third, nothing drawn in them | 11 bands, 33.4% of the tracks, empty | 004, own check |
| Signal layers | M1 to M7 | M1 to M7 | 004, sign-off |
| SLVT share | at most 35% of cells | 1.0% | 004, own check |
| Clock skew and slew at TT | 30 ps and 60 ps (plan) | 21.4 ps and 49.0 ps | 004, own check |
| Static IR drop | 3% a rail | VSS 1.79%, VDD 0.83% | 004, sign-off `ir` with `macro_mw` |
| DRC, LVS, router markers | none beyond stock blocks | 0, pass, 0 | 004, sign-off |
| Scan shift, every chain | each of 16 chains returns its pattern | passed | 004, own check |

Figures that involve the SRAM macros rest on their abstract and typical-only models, so they are estimates.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench as sign-off runs it, the flow through placement, the floorplan check and its bad case, equivalence
of the placed netlist with the RTL, and the early sign-off run. Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL, as sign-off runs them |
| `make sim` | every bench run in both simulators |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/needlefish` |
| `make picture` | the layout picture of the placed design |
| `make routed-picture` | the picture of the final routed layout with the M7 bands, in `build/needlefish` |
| `make routed-picture-to-doc` | the same picture, copied to `doc/layout.png` for this README |
| `make early` | the early sign-off run on the placed DEF |
| `make layout` | the whole flow to GDS with the ECO stage and the hand-off views |
| `make signoff` | `make layout`, the project's own checks on the final layout, and the sign-off command |
| `make release` | as `make signoff`, with the sign-off command's release bars (every check, no open item) |
| `make model` | the Murphi models of the update ordering (needs the Debian package rumur; outside CI) |

`build/` may be a link to a scratch folder. Every stage is redone when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD and
KLayout, plus the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions.
Only a SIGNOFF PASS from `signoff run signoff/needlefish.toml` signs the block off.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins
- `doc/interface.rst`: ports, registers, formats, event order and reset, complete enough to verify from
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `runs/`: the table of runs and a record of each run that decided something
