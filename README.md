# Needlefish-PFE

Needlefish-PFE is the page-delta prefetch engine of a flash-backed CXL memory expander. It watches the page accesses of
the expander's two CXL links, learns which page deltas follow which within a 2 MB region, and sends the media scheduler
requests for the pages it expects next. It is one flat ASAP7 block at 850 MHz with 22 SRAM macros around a bank crossbar:
two event ports, a region tracker, a 16-bank pattern table, two update pipes, two lookahead walkers, a filter and a
request queue.

![Placed layout](doc/layout.png)

The picture shows run 002 (placement of commit e71da15): the bank rows north and south in facing pairs, the region
memories at the west end of the central band, the filter memories at the east end, and the reserved M7 bands in red.

## Targets and results

The block is **not signed off**. The layout has reached detailed placement; the clock tree, routing and the full sign-off
run are still to come. Open items stand in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional | 850 MHz (1,176 ps) | setup slack +144 ps at SS, ideal clock | 002, e71da15 |
| Event rate, port 0 and port 1 | at least 0.9 events a cycle | 0.9285 and 0.9285 | bench `test=workload`, RTL e71da15 |
| Lookup latency | at most 6 cycles at every bank | 5 at every bank | bench `test=latency`, RTL e71da15 |
| Size | about 50,000 cells after scan | 44,635 at synthesis (16 banks) | 001, e71da15 |
| Outline | 1.6:1 at 50% starting utilization | core 259.2 x 162.0 um, 50.4% | 002, e71da15 |
| Reserved M7 tracks | a third, nothing drawn in them | 11 bands, 33.4% of the tracks, empty | 002, e71da15 |
| Signal layers | M1 to M7 | M1 to M7 | 002, e71da15 |
| SLVT share | at most 35% of cells | not measured on a final netlist | |
| Static IR drop | 3% a rail | not measured on the design | |
| Setup and hold, both modes, SS and FF | no violation | not run (no routed layout) | |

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
| `make early` | the early sign-off run on the placed DEF |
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
