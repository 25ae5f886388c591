# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block with 22 SRAM macros around a bank crossbar: two event
ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a request queue.
One RTL and one frozen outline serve two speed grades, the 850 MHz part and a 1 GHz grade for the expander's faster bin,
with the same pins, reserved M7 bands and supply grid, so that either drops into the same place at the top.

## Release 1.1

Release 1.1 is commit 48769ee (tag `v1.1`). Its release run (run 011) rebuilt both grades from a fresh clone with an empty
build folder by `make release`, which for each grade runs the flow to GDS with the ECO stage, the hand-off views and the
project's own checks, then `signoff run ... --release`:

    SIGNOFF PASS needlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS needlefish_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed for both grades in the same run: the abstract check on the views (for the grade, also
against the 850 MHz part's abstract), clock skew and slew, the M7 bands, the Vt mix, the four-state reset run and the scan
shift through all 16 chains. The run took 52 minutes on 8 cores. Its record is run 011 in `runs/`. Its layouts and views
are identical to those of run 010, whose figures the tables give.

![Final routed layout](doc/layout.png)

The 850 MHz part's final routed layout in run 010: the bank rows north and south in facing pairs, the region memories at
the west end of the central band with the event ports' registers beside them, the filter memories at the east end, and
the reserved M7 bands in red. Wires and supply straps are left out so that the cells show. `make routed-picture-to-doc`
draws it. The 1 GHz grade's layout is in run 010's record.

### 850 MHz part (`needlefish`)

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

### 1 GHz grade (`needlefish_1g`)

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
- A walker's wait at a bank is unbounded under sustained update traffic to that bank, because the update pair always
  goes first. The lookup limit of 6 cycles is stated without contention, and the bench measures 5 at every bank.
- At 12 banks, an accepted configuration, the workload runs at 0.8518 events a cycle a port (`make bench-12` at commit
  616d2a0), under the 0.9 that the requirements state for 16 banks.
- Four mutants survive the design's bench in both grades: the two argued equivalent at the ports in the testbench notes,
  and two in the counters' upper half, which a test reaches only after 65,536 events on one counter. The bench is kept as
  it stood at release 1.0, so a second bench, `tests/counter_tb.sv` (`make counter-bench`), counts past the carry and
  catches both (20 of 20 mutants in control logic). Sign-off counts it everywhere but at a release, where only the
  design's own bench counts.
- The Murphi model of the update pipeline was checked exhaustively only at pipeline depths of 1 to 3 stages (1, 3 and 4
  for the fold), shorter than the RTL's (see the specification, Model checking).
- Hold at FF is +5.5 ps (850 MHz) and +5.9 ps (1 GHz), on scan hops, just over the flow's 5 ps margin. Flat timing at a
  top has read hold inside a block a few ps worse than the block alone.
- The equivalence of `u_filter.filter_hit_q` with the RTL rests on the equivalence check and the random runs, not on the
  register-by-register check (`[[retimed]]`).
- No top has timed either grade's views, routed through the bands or timed scan shift with the constraints by mode.
- Nothing is pending: `signoff/pending` does not exist.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench as sign-off runs it, with coverage and mutants, the bench at 12 banks, and for each grade the flow
through placement, the floorplan check (with its two bad cases for the 850 MHz part), equivalence of the placed netlist
with the RTL, and the early sign-off run. Every target works on the 850 MHz part unless `GRADE=1g` is given, and each
grade builds in its own folder (`build/needlefish`, `build/needlefish_1g`). Other targets:

| Target | What it does |
|---|---|
| `make bench` | every bench run on the RTL, as sign-off runs them |
| `make sim` | every bench run in both simulators |
| `make bench-12` | the ordering, random and workload runs at 12 banks |
| `make counter-bench` | the second bench, which counts past the counters' 16-bit carry |
| `make place` | synthesis, floorplan, grid, scan and placement into `build/needlefish` |
| `make early` | the early sign-off run on the placed DEF |
| `make layout` | the whole flow to GDS with the ECO stage and the hand-off views |
| `make signoff` | for both grades in turn: `make layout`, the project's own checks on the final layout, and the sign-off command |
| `make release` | the same, with the sign-off command's release bars |
| `make signoff-grade` | `make signoff` for one grade |
| `make analysis` | the memory clock lead and the hold endpoints by class on the final layout |
| `make analysis-setup` | the setup endpoints under a window, by unit and cause |
| `make handoff-figures` | the figures of the timing views that the integration notes quote |
| `make model` | the Murphi models of the update ordering (needs the Debian package rumur; outside CI) |

`build/` may be a link to a scratch folder. Every stage is redone when the content of its inputs changes (the thread count
`TOOL_THREADS` is one of them, 8 by default), and a whole `make signoff` from an empty folder takes about 50 minutes on 8
cores for both grades, most of it in the sign-off command.

## Tools

The project needs the sign-off command `signoff`, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, OpenROAD and
KLayout, plus the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions.
Only a SIGNOFF PASS from `signoff run signoff/needlefish.toml` signs the 850 MHz part off, and from
`signoff run signoff/needlefish_1g.toml` the 1 GHz grade.

## Documents

- `doc/specification.rst`: the design, floorplan and clocking, with the derived sizes and margins
- `doc/interface.rst`: ports, registers, formats, event order and reset, complete enough to verify from
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them
- `doc/integration.rst`: the hand-off views and what the top level must know
- `runs/`: the table of runs and a record of each run that decided something
