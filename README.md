# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block at 850 MHz with 22 SRAM macros around a bank crossbar:
two event ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a
request queue.

## Release 1.0

Release 1.0 is commit 2813ccf (tag `v1.0`), RTL frozen at e71da15 with PATTERN_BANKS = 16. The release run
(run 007) rebuilt it from a fresh clone with an empty build folder by `make release`, which runs the flow to GDS with the
ECO stage, the hand-off views and the project's own checks, then `signoff run signoff/needlefish.toml --release`:

    SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed in the same run: the abstract check on the views, clock skew and slew, the M7 bands, the
Vt mix, the four-state reset run and the scan shift through all 16 chains. The run took 25 minutes on 8 cores. Its record
is run 007 in `runs/`, and its figures equal those of run 006, whose layout and views are identical.

![Final routed layout](doc/layout.png)

The final routed layout of the release run: the bank rows north and south in facing pairs, the region memories at the
west end of the central band, the filter memories at the east end, and the reserved M7 bands in red. Wires and supply
straps are left out so that the cells show. `make routed-picture-to-doc` draws it.

| Target | Limit | Release run | Source |
|---|---|---|---|
| Setup, functional, SS with OCV | 1,176 ps, no violation | +138.3 ps | sign-off |
| Setup, scan shift, SS | 10 ns, no violation | +4.44 ns | sign-off |
| Hold, both modes, FF | no violation | +8.7 ps | sign-off |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9285 and 0.9285, on the RTL and on the final netlist | bench `test=workload`, sign-off bench and gatesim |
| Lookup latency | at most 6 cycles at every bank | 5 at every bank, on the RTL and on the final netlist | bench `test=latency`, sign-off bench and gatesim |
| Size | about 50,000 cells after scan (estimate) | 44,613 synthesized, 63,704 placed with buffers | sign-off |
| Outline | 1.6:1 at 50% starting utilization, frozen | die 263.52 x 166.32 um (43,829 um2), 50.4% at floorplan, 54.9% routed | sign-off goals, floorplan check |
| Reserved M7 tracks | a third, nothing drawn in them | 11 bands, 33.4% of the tracks, empty | own check |
| Signal layers | M1 to M7 | M1 to M7 | sign-off |
| SLVT share | at most 35% of cells | 0.4% | own check |
| Clock skew and slew at TT | 30 ps and 60 ps (plan) | 23.6 ps and 50.2 ps | own check |
| Static IR drop | 3% a rail | VSS 1.65%, VDD 0.77% (estimate) | sign-off `ir` with `macro_mw` |
| Global route, DRC, LVS, router | no overflow, nothing beyond stock blocks | 0 edges, 0, pass, 0 markers | flow gate, sign-off |
| Scan shift, every chain | each of 16 chains returns its pattern | passed | own check |
| Power in the workload | (none) | 111.5 mW (estimate) | sign-off |

Figures that involve the SRAM macros rest on their abstract and typical-only models, so they are estimates. The runs
table and each run's record are in `runs/`, and the hand-off to chip integration is described in
the integration notes.

## Known limitations

- The memories are the kit's abstracts. Their timing comes from typical-only views with a 10% derate, their power from
  their Liberty plus `macro_mw`, and the GDS holds them as empty cells, so slack into and out of the memories, power and
  the static drop are estimates, and the memories have had no DRC or LVS of their own. In run 007 that covers the 22
  memories' 92.3 mW of the 111.5 mW in the workload and the worst drop (VSS 1.65% at a region memory).
- A walker's wait at a bank is unbounded under sustained update traffic to that bank, because the update pair always
  goes first. The lookup limit of 6 cycles is stated without contention, and the bench measures 5 at every bank, on
  the RTL and on the final netlist of run 007.
- At 12 banks, an accepted configuration, the workload runs at 0.8518 events a cycle a port (`make bench-12` at commit
  616d2a0), under the 0.9 that the requirements state for 16 banks. The ordering and random runs pass there, the
  shared-key case TB-3 included.
- Two mutants survive, both argued equivalent at the ports in the testbench notes: a clock gate's test enable inverted in
  the crossbar, and a write buffer's fullness estimate held high, which only holds pairs longer (0.9234 events a cycle
  against 0.9285). The interface does not state the write buffer's depth or when it drains, so no port test can tell
  the second one apart.
- The Murphi model of the update pipeline was checked exhaustively only at pipeline depths of 1 to 3 stages (1, 3 and 4
  for the fold), shorter than the RTL's (see the specification, Model checking). The bench's cases at every spacing from
  0 to 12 cycles stand in at the RTL's depth.
- The design has 44,613 cells after synthesis at 16 banks (run 007), some 11% under the planned 50,000, which was an
  estimate, and 63,704 placed with the tree, repair and hold buffers.
- Hold at FF is +8.7 ps in run 007, on a direct scan hop. We keep at least the flow's 5 ps margin in the block, because
  flat timing at a top has read hold inside a block a few ps worse than the block alone.
- Nothing is pending: `signoff/pending` does not exist.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench as sign-off runs it, with coverage and mutants, the bench at 12 banks, the flow through placement,
the floorplan check and its two bad cases, equivalence of the placed netlist with the RTL, and the early sign-off run.
Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL, as sign-off runs them |
| `make sim` | every bench run in both simulators |
| `make bench-12` | the ordering, random and workload runs at 12 banks |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/needlefish` |
| `make early` | the early sign-off run on the placed DEF |
| `make layout` | the whole flow to GDS with the ECO stage and the hand-off views |
| `make signoff` | `make layout`, the project's own checks on the final layout, and the sign-off command |
| `make release` | the same, with the sign-off command's release bars |
| `make analysis` | the memory clock lead and the hold endpoints by class on the final layout |
| `make handoff-figures` | the figures of the timing views that the integration notes quote |
| `make model` | the Murphi models of the update ordering (needs the Debian package rumur; outside CI) |

`build/` may be a link to a scratch folder. Every stage is redone when the content of its inputs changes, and a whole
`make signoff` from an empty folder takes about 25 minutes on 8 cores, most of it in the sign-off command.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD and
KLayout, plus the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions.
Only a SIGNOFF PASS from `signoff run signoff/needlefish.toml` signs the block off.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins
- `doc/interface.rst`: ports, registers, formats, event order and reset, complete enough to verify from
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the hand-off views and what the top level must know
- `runs/`: the table of runs and a record of each run that decided something
