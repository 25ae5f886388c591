#!/usr/bin/env python3
"""Finds, in a new layout's netlist, the nets that have the function of named nets of an earlier layout's netlist.

A metal-only patch taps nets by name, and a new layout names its nets anew. Both netlists are simulated on the same
random register states, inputs and memory outputs (each drawn from its name, so both draws agree), and each named net of
the earlier netlist is matched to the nets of the new one with the same value in every pattern, or the complement of it.
Instances are matched through their pins: a name given as INSTANCE/PIN finds the loads in the new netlist that the net
matched to its net reaches on a cell of the same kind.
"""

import argparse
import hashlib
import random
import sys

from eco_cones import Library, Netlist, Simulation

# Patterns in groups, each group with its own chance of a one: the sparse groups set every bit of a wide decode (an
# address of 0, a reset with no write) often enough to tell its nets apart.
GROUPS = (0.5, 0.5, 0.25, 0.1, 0.03, 0.75, 0.9, 0.97)
GROUP_WIDTH = 128
WIDTH = GROUP_WIDTH * len(GROUPS)


def stimulus(kind, name):
    draw = random.Random(int.from_bytes(hashlib.sha256(f"{kind}:{name}".encode()).digest(), "little"))
    value = 0
    for group, chance in enumerate(GROUPS):
        for index in range(GROUP_WIDTH):
            if draw.random() < chance:
                value |= 1 << (group * GROUP_WIDTH + index)
    return value


def simulate(path, library):
    netlist = Netlist(path)
    return netlist, Simulation(netlist, library, stimulus, WIDTH, {"scan_en": 0})


def kind(cell):
    return cell.split("x")[0] if "x" in cell else cell


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="netlist that the patch was written for")
    parser.add_argument("--after", required=True, help="netlist of the new layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("names", nargs="+", help="NET or INSTANCE/PIN of the earlier netlist")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    before, old = simulate(arguments.before, library)
    after, new = simulate(arguments.after, library)
    mask = (1 << WIDTH) - 1
    by_value = {}
    for net in new.values:
        if net in new.driver or net in after.inputs:
            by_value.setdefault(new.values[net], []).append(net)

    failures = 0
    for name in arguments.names:
        if "/" in name:
            instance, pin = name.rsplit("/", 1)
            if instance not in before.cells or pin not in before.cells[instance][1]:
                print(f"FAIL  {name}: no such pin in {arguments.before}")
                failures += 1
                continue
            cell, pins = before.cells[instance]
            net = pins[pin][0]
            matches = by_value.get(old.value(net), [])
            loads = sorted({(load, load_pin) for match in matches for load, load_pin, _ in new.loads.get(match, [])
                            if kind(after.cells[load][0]) == kind(cell) and load_pin == pin})
            if instance in after.cells and kind(after.cells[instance][0]) == kind(cell):
                loads.append((instance + " (same name)", pin))
            state = "pass " if len(loads) >= 1 else "FAIL "
            failures += not loads
            print(f"{state} {name} ({cell}, on {net}): " + (", ".join(f"{l}/{p}" for l, p in loads) or "no such load"))
            continue
        if name not in old.values:
            print(f"FAIL  {name}: no such net in {arguments.before}")
            failures += 1
            continue
        value = old.value(name)
        if value in (0, mask):
            print(f"FAIL  {name}: constant in every pattern, so it cannot be matched")
            failures += 1
            continue
        equal = by_value.get(value, [])
        complement = by_value.get(~value & mask, [])

        def describe(nets):
            items = []
            for net in sorted(nets):
                driver = new.driver.get(net)
                if driver and driver[0] != "=":
                    items.append(f"{net} ({after.cells[driver[0]][0]} {driver[0]}/{driver[1]}, "
                                 f"{len(new.loads.get(net, []))} loads)")
                else:
                    items.append(f"{net} (port or alias)")
            return "; ".join(items) or "none"

        driver = old.driver.get(name)
        origin = f"{before.cells[driver[0]][0]} {driver[0]}/{driver[1]}" if driver and driver[0] != "=" else "port"
        state = "pass " if equal else "FAIL "
        failures += not equal
        print(f"{state} {name} ({origin}): equal {describe(equal)}; complement {describe(complement)}")
    print(f"match_nets: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
