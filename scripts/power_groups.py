#!/usr/bin/env python3
"""Groups sign-off's power by instance (power/instances.tsv) by kind of cell.

Groups, each instance in the first that takes it:
  memories        by kind: pattern banks (fakeram_256x64), region memories and filter memories (fakeregfile_128x64
                  under u_region or u_filter), each instance listed too
  memory gates    the two-port memories' port clock gates (the gate cells of u_read_gate and u_write_gate)
  clock gates     every other ICG cell
  clock tree      the tree's buffers and inverters (names clkbuf_*, clkload*, memory_clock_*, and CKINVDC cells)
  hold buffers    names hold*
  registers       flip-flops and latches (DFF*, SDF*, ASYNC*, DHL*, DLL* cells)
  other logic     the rest (fill, tap and tie cells carry no power)
Prints one line a group with its instances and mW, then each memory instance.

With --config, each memory is also given the adder that the configuration's [power] macro_mw sets for its cell and
held to the estimate of its kind (--estimate KIND=MW): the run fails if any memory is carried below its estimate, and
the largest shortfall of each cell before its adder is printed, which is the least adder that the cell needs.
"""
import argparse
import csv
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw adders to apply")
parser.add_argument("--estimate", action="append", default=[], metavar="KIND=MW",
                    help="estimate of a memory kind (pattern banks, region memories, filter memories)")
arguments = parser.parse_args()

GROUPS = ["pattern banks", "region memories", "filter memories", "memory gates", "clock gates", "clock tree",
          "hold buffers", "registers", "other logic"]


def group(name, cell):
    if cell.startswith("fakeram_256x64"):
        return "pattern banks"
    if cell.startswith("fakeregfile_128x64"):
        if name.startswith("u_region"):
            return "region memories"
        if name.startswith("u_filter"):
            return "filter memories"
        sys.exit(f"power_groups: two-port memory {name} is in neither the region tracker nor the filter")
    if cell.startswith("ICG"):
        return "memory gates" if re.search(r"u_(read|write)_gate\.u_cell$", name) else "clock gates"
    if name.startswith(("clkbuf_", "clkload", "memory_clock_")) or cell.startswith("CKINVDC"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")):
        return "registers"
    return "other logic"


totals = {g: [0, 0.0] for g in GROUPS}
memories = []
with open(arguments.instances) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    missing = {"instance", "cell", "total_w"} - set(rows.fieldnames or [])
    if missing:
        sys.exit(f"power_groups: no column {', '.join(sorted(missing))} in {arguments.instances}")
    for row in rows:
        try:
            watts = float(row["total_w"])
        except ValueError:
            sys.exit(f"power_groups: unreadable power {row['total_w']!r} of {row['instance']}")
        kind = group(row["instance"], row["cell"])
        totals[kind][0] += 1
        totals[kind][1] += watts * 1e3
        if kind.endswith(("banks", "memories")):
            memories.append((kind, row["instance"], row["cell"], watts * 1e3))

print(f"{'group':<18} {'instances':>9} {'mW':>9}")
for kind in GROUPS:
    print(f"{kind:<18} {totals[kind][0]:>9} {totals[kind][1]:>9.3f}")
print(f"{'total':<18} {sum(t[0] for t in totals.values()):>9} {sum(t[1] for t in totals.values()):>9.3f}")
print()
if not arguments.config:
    print(f"{'memory':<55} {'kind':<16} {'mW':>7}")
    for kind, name, cell, milliwatts in sorted(memories):
        print(f"{name:<55} {kind:<16} {milliwatts:>7.3f}")
    sys.exit(0)

# CARRIED AGAINST ESTIMATES
with open(arguments.config, "rb") as handle:
    adders = tomllib.load(handle).get("power", {}).get("macro_mw", {})
estimates = {}
for item in arguments.estimate:
    kind, _, value = item.partition("=")
    if kind not in GROUPS or not value:
        sys.exit(f"power_groups: unreadable estimate {item!r}")
    estimates[kind] = float(value)
failures = 0
shortfalls = {}
print(f"{'memory':<55} {'kind':<16} {'own mW':>7} {'adder':>6} {'carried':>7} {'estimate':>8}")
for kind, name, cell, milliwatts in sorted(memories):
    if kind not in estimates:
        sys.exit(f"power_groups: no estimate for {kind}")
    adder = float(adders.get(cell, 0.0))
    carried = milliwatts + adder
    below = carried < estimates[kind] - 5e-4
    failures += below
    shortfalls[cell] = max(shortfalls.get(cell, 0.0), estimates[kind] - milliwatts)
    print(f"{name:<55} {kind:<16} {milliwatts:>7.3f} {adder:>6.3f} {carried:>7.3f} {estimates[kind]:>8.3f}"
          f"{'  BELOW' if below else ''}")
print()
for cell, shortfall in sorted(shortfalls.items()):
    print(f"largest shortfall of {cell}: {shortfall:.3f} mW (adder in the configuration: {float(adders.get(cell, 0.0)):.3f})")
if failures:
    print(f"power_groups: {failures} memories carried below their estimate")
    sys.exit(1)
print("power_groups: every memory carried at no less than its estimate")
