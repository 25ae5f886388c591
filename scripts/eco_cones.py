#!/usr/bin/env python3
"""Functional ECO: finds the endpoints whose logic the patched RTL changes and writes the database edits.

Both netlists are simulated together on the same random register states, inputs and memory outputs. An endpoint
(register input, clock-gate enable, memory input or output port) whose driving function differs between the layout and
the patched synthesis is changed. Its cone is copied from the patched synthesis back to the first nets whose function
the layout already has, which are tapped by name. Layout cells that then drive nothing are removed.

Random states miss a function that differs only where many bits meet at once. A witness file adds such states: each is
a register state (register name to 0 or 1, the others 0) that an equivalence check found to separate the edited layout
from the patched synthesis, and it joins the patterns with every state one register away from it.
"""

import argparse
import gzip
import json
import random
import re
import sys

# NETLISTS

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(){},.;:\[\]=]|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}       # instance -> (cell, {pin: [nets]})
        self.inputs = []
        self.outputs = []
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire"):
                self.declare(words[0], words[1])
            elif words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((self.bits(left.strip()), self.bits(right.strip())))
            else:
                self.instance(statement)

    def declare(self, kind, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            step = -1 if high >= low else 1
            bits = [f"{clean(n.strip())}[{i}]" for n in names.split(",") for i in range(high, low + step, step)]
        else:
            bits = [clean(n.strip()) for n in rest.split(",")]
        if kind == "input":
            self.inputs += bits
        elif kind == "output":
            self.outputs += bits

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = [p.strip() for p in expression[1:-1].split(",")]
            result = []
            for part in parts:
                result += self.bits(part)
            return result
        match = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
        if match:
            return [f"1'b{c}" for c in match.group(2)]
        return [clean(expression)]

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read statement: {statement[:120]}")
        cell, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(", pins):
            start = pin_match.end()
            depth = 1
            position = start
            while depth:
                if pins[position] == "(":
                    depth += 1
                elif pins[position] == ")":
                    depth -= 1
                position += 1
            expression = pins[start:position - 1].strip()
            if expression:
                connections[pin_match.group(1)] = self.bits(expression)
        self.cells[name] = (cell, connections)


# CELL LIBRARY

class Library:
    def __init__(self, paths):
        self.functions = {}   # cell -> {output pin: expression}
        self.inputs = {}      # cell -> [input pins]
        self.sequential = set()
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = direction = None
        for line in handle:
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                self.functions.setdefault(cell, {})
                self.inputs.setdefault(cell, [])
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", line) or line.startswith("ff ") \
                    or line.startswith("latch ") or "clock_gating_integrated_cell" in line:
                self.sequential.add(cell)
            match = re.match(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input" and pin not in self.inputs[cell]:
                    self.inputs[cell].append(pin)
                continue
            match = re.match(r'function\s*:\s*"(.*)"', line)
            if match and pin and direction == "output":
                self.functions[cell][pin] = match.group(1)


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    return names, eval(f"lambda {''.join(n + ', ' for n in names)}MASK: ({python}) & MASK")


# SIMULATION

SOURCES_SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")


def is_sequential(library, cell):
    return cell in library.sequential or cell.startswith(SOURCES_SEQUENTIAL)


def register_key(name):
    return name.split("$")[0]


class Simulation:
    def __init__(self, netlist, library, stimulus, width, held):
        self.values = {"1'b0": 0, "1'b1": (1 << width) - 1}
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = {}
        self.netlist = netlist
        self.library = library
        for name, (cell, pins) in netlist.cells.items():
            outputs = self.output_pins(cell, pins)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    if pin in outputs:
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for net in netlist.inputs:
            self.values[net] = held.get(net, stimulus("port", net))
        for name, (cell, pins) in netlist.cells.items():
            if is_sequential(library, cell):
                if "QN" in pins:
                    self.values[pins["QN"][0]] = ~stimulus("register", register_key(name)) & self.mask
                if "Q" in pins:
                    self.values[pins["Q"][0]] = stimulus("register", register_key(name))
            elif not library.functions.get(cell):
                for pin, nets in pins.items():
                    if pin not in library.inputs.get(cell, []) and pin not in ("clk",):
                        for index, net in enumerate(nets):
                            if net in self.driver and self.driver[net][0] == name:
                                self.values[net] = stimulus("macro", f"{name}/{pin}[{index}]")
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias(target, source)
        self.compiled = {}
        self.evaluate()

    def output_pins(self, cell, pins):
        functions = self.library.functions.get(cell)
        if functions:
            return set(functions)
        if is_sequential(self.library, cell):
            return {"Q", "QN", "GCLK"}
        inputs = set(self.library.inputs.get(cell, []))
        return {pin for pin in pins if pin not in inputs}

    def alias(self, target, source):
        self.driver[target] = ("=", source, 0)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin, _ = self.driver[current]
            if name == "=":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            cell, pins = self.netlist.cells[name]
            function = self.library.functions.get(cell, {}).get(pin)
            if function is None:
                self.values[current] = 0
                stack.pop()
                continue
            key = (cell, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function)
            names, compiled = self.compiled[key]
            missing = [pins[n][0] for n in names if pins.get(n) and pins[n][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = [self.values[pins[n][0]] if pins.get(n) else 0 for n in names]
            self.values[current] = compiled(*arguments, self.mask)
            stack.pop()
        return self.values[net]

    def evaluate(self):
        for net in list(self.driver):
            self.value(net)


# ENDPOINTS

def endpoints(netlist, library):
    """Nets that the logic must get right: register inputs, clock-gate enables, memory inputs, output ports."""
    found = {}
    for name, (cell, pins) in netlist.cells.items():
        if is_sequential(library, cell):
            for pin in ("D", "ENA"):
                if pin in pins:
                    found[(register_key(name), pin, 0)] = pins[pin][0]
        elif not library.functions.get(cell):
            for pin in library.inputs.get(cell, []):
                if pin in pins and pin != "clk":
                    for index, net in enumerate(pins[pin]):
                        found[(name, pin, index)] = net
    for net in netlist.outputs:
        found[("port", net, 0)] = net
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl file of database edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=24576)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--inserted", nargs="*", default=["scan_out"], help="output ports that only the layout drives")
    parser.add_argument("--witness", nargs="*", default=[], help="JSON files of register states to add to the patterns")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    layout = Netlist(arguments.layout)
    patched = Netlist(arguments.patched)
    generator = random.Random(arguments.seed)
    drawn = {}

    # Each sixth of the patterns draws its ones with another probability (1/2, 1/4, 3/4, 1/16, 15/16, 1/2), so that
    # conditions on many bits at once are met too.
    chunk = arguments.patterns // 6
    biases = [(1, "and"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (1, "and")]

    # WITNESSES
    # Each witness state and every state one register away from it, after the random patterns.
    witnesses = []
    for path in arguments.witness:
        with open(path) as handle:
            for entry in json.load(handle)["witnesses"]:
                witnesses.append({register_key(name): value for name, value in entry["registers"].items()})
    random_patterns = arguments.patterns
    witness_patterns = []
    for witness in witnesses:
        witness_patterns.append((witness, None))
        for flipped in sorted(witness):
            witness_patterns.append((witness, flipped))
    arguments.patterns = random_patterns + len(witness_patterns)

    def stimulus(kind, key):
        if (kind, key) not in drawn:
            value = 0
            for index, (count, how) in enumerate(biases):
                word = generator.getrandbits(chunk)
                for _ in range(count - 1):
                    word = word & generator.getrandbits(chunk) if how == "and" else word | generator.getrandbits(chunk)
                value |= word << (index * chunk)
            for offset, (witness, flipped) in enumerate(witness_patterns):
                bit = witness.get(key, 0) if kind == "register" else 0
                if flipped == key:
                    bit ^= 1
                value |= bit << (random_patterns + offset)
            drawn[(kind, key)] = value
        return drawn[(kind, key)]

    held = {}
    for item in arguments.hold:
        net, value = item.split("=")
        held[net] = (1 << arguments.patterns) - 1 if value == "1" else 0
    old = Simulation(layout, library, stimulus, arguments.patterns, held)
    new = Simulation(patched, library, stimulus, arguments.patterns, held)

    # Registers and gates on both sides; the patched RTL may only add them.
    def sequential_keys(netlist):
        return {register_key(n): n for n, (c, _) in netlist.cells.items() if is_sequential(library, c)}
    old_sequential = sequential_keys(layout)
    new_sequential = sequential_keys(patched)
    lost = sorted(set(old_sequential) - set(new_sequential))
    added_registers = sorted(set(new_sequential) - set(old_sequential))
    if lost:
        raise SystemExit(f"eco_cones: registers of the layout missing from the patched synthesis: {lost[:10]}")

    # Nets of the patched synthesis that read a register the layout lacks can never match a layout net, whatever the
    # patterns show: a difference may lie in states that random patterns seldom reach.
    added_outputs = set()
    for register in added_registers:
        cell, pins = patched.cells[new_sequential[register]]
        for pin in ("Q", "QN"):
            if pin in pins:
                added_outputs.add(pins[pin][0])
    reads_added = {}

    def reads_new(net):
        if net in reads_added:
            return reads_added[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reads_added:
                stack.pop()
                continue
            if current in added_outputs:
                reads_added[current] = True
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                reads_added[current] = False
                stack.pop()
                continue
            name, pin, _ = driver
            if name == "=":
                inputs = [pin]
            else:
                cell, pins = patched.cells[name]
                if is_sequential(library, cell) or not library.functions.get(cell):
                    reads_added[current] = False
                    stack.pop()
                    continue
                inputs = [nets[0] for p, nets in pins.items() if p in library.inputs.get(cell, [])]
            pending = [n for n in inputs if n not in reads_added]
            if pending:
                stack.extend(pending)
                continue
            reads_added[current] = any(reads_added[n] for n in inputs)
            stack.pop()
        return reads_added[net]

    old_ends = endpoints(layout, library)
    new_ends = endpoints(patched, library)
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] == "port" and any(key[1].startswith(p) for p in arguments.inserted):
            continue
        if key not in old_ends:
            if key[0] in added_registers:
                changed.append(key)
                continue
            raise SystemExit(f"eco_cones: endpoint {key} has no counterpart in the layout")
        if old.value(old_ends[key]) != new.value(net) or reads_new(net):
            changed.append(key)

    # Layout nets by function, preferring drivers that are registers, ports or memories.
    # Constants are never tapped: clock nets and held inputs read as constants too.
    full = (1 << arguments.patterns) - 1
    by_value = {}
    for net, value in old.values.items():
        if net.startswith("1'b") or value in (0, full) or (net not in old.driver and net not in layout.inputs):
            continue
        by_value.setdefault(value, net)

    # CONE COPY
    created = {}      # patched instance -> new name
    net_map = {}      # patched net -> layout net or new net name
    new_nets = []
    order = []

    modified = set()    # layout nets whose driver is rewired in place
    handed = set()      # layout nets that stand for a patched net

    def resolve(net):
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            net_map[net] = net
            return net
        value = new.value(net)
        if value in (0, full) and not reads_new(net):
            net_map[net] = "1'b0" if value == 0 else "1'b1"
            return net_map[net]
        if value in by_value and by_value[value] not in modified and not reads_new(net):
            net_map[net] = by_value[value]
            handed.add(net_map[net])
            return net_map[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the patched synthesis has no driver and no counterpart")
        name, pin, _ = driver
        if name == "=":
            net_map[net] = resolve(pin)
            return net_map[net]
        fresh = f"{arguments.prefix}net_{len(new_nets)}"
        new_nets.append(fresh)
        net_map[net] = fresh
        copy(name)
        return fresh

    def copy(name):
        if name in created:
            return
        cell, pins = patched.cells[name]
        if is_sequential(library, cell):
            # Named as the database names the other registers, with the brackets escaped.
            created[name] = name.replace("[", "\\[").replace("]", "\\]")
        else:
            created[name] = f"{arguments.prefix}cell_{len(created)}"
        order.append(name)
        for pin, nets in pins.items():
            if pin in library.inputs.get(cell, []) and pin != "CLK":
                for net in nets:
                    resolve(net)

    # IN-PLACE PATCH
    # A layout cell of the same function as the patched synthesis' cell, whose output has this one load, keeps its
    # place and gets new inputs where they differ; buffers that repair added are kept and patched through.
    rewired = []

    def single_function(cell):
        functions = library.functions.get(cell, {})
        return next(iter(functions.values())) if len(functions) == 1 else None

    def patch(old_net, new_net):
        if old.value(old_net) == new.value(new_net) and old_net not in modified and not reads_new(new_net):
            handed.add(old_net)
            return old_net
        value = new.value(new_net)
        if value in by_value and by_value[value] not in modified and value not in (0, full) and not reads_new(new_net):
            handed.add(by_value[value])
            return by_value[value]
        driver = old.driver.get(old_net)
        loads = old.loads.get(old_net, [])
        if driver and driver[0] != "=" and len(loads) == 1 and old_net not in handed and old_net not in layout.outputs:
            name = driver[0]
            cell, pins = layout.cells[name]
            function = single_function(cell)
            if function is not None and not is_sequential(library, cell):
                inputs = [pin for pin in library.inputs.get(cell, []) if pin in pins]
                if function.strip("() ") == inputs[0] and len(inputs) == 1:
                    inner = patch(pins[inputs[0]][0], new_net)
                    if inner != pins[inputs[0]][0]:
                        rewired.append((name, inputs[0], inner))
                    modified.add(old_net)
                    return old_net
                new_driver = new.driver.get(new_net)
                if new_driver and new_driver[0] != "=":
                    new_cell, new_pins = patched.cells[new_driver[0]]
                    if single_function(new_cell) == function and new_driver[1] == driver[1]:
                        modified.add(old_net)
                        for pin in inputs:
                            inner = patch(pins[pin][0], new_pins[pin][0])
                            if inner != pins[pin][0]:
                                rewired.append((name, pin, inner))
                        return old_net
        return resolve(new_net)

    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"eco_cones: output port {key[1]} changes; ports are frozen")
        if key[0] in added_registers:
            resolve(new_ends[key])
            continue
        target = patch(old_ends[key], new_ends[key])
        if target != old_ends[key]:
            instance = old_sequential.get(key[0], key[0])
            rewired.append((instance, key[1], target))
    for register in added_registers:
        copy(new_sequential[register])
    edits = []

    # SWEEP
    # Layout cells whose outputs reach no load once the changed endpoints are rewired.
    removed_loads = {(instance, pin) for instance, pin, _ in rewired}
    used = {}
    for net, loads in old.loads.items():
        used[net] = [load for load in loads if (load[0], load[1]) not in removed_loads]
    for instance, pin, target in rewired:
        used.setdefault(target, []).append((instance, pin, 0))
    for name in created:
        cell, pins = patched.cells[name]
        for pin, nets in pins.items():
            if pin in library.inputs.get(cell, []):
                for net in nets:
                    mapped = net_map.get(net)
                    if mapped:
                        used.setdefault(mapped, []).append(("eco", pin, 0))
    dead = set()
    frontier = True
    while frontier:
        frontier = False
        for name, (cell, pins) in layout.cells.items():
            if name in dead or is_sequential(library, cell) or not library.functions.get(cell):
                continue
            outputs = [nets[0] for pin, nets in pins.items() if pin in library.functions[cell]]
            if outputs and all(net not in layout.outputs and net not in handed and
                               not [l for l in used.get(net, []) if l[0] not in dead] for net in outputs):
                dead.add(name)
                frontier = True

    # EDITS
    edits.append("set block [ord::get_db_block]")
    edits.append("set db [ord::get_db]")
    edits.append("proc eco_net { name } {")
    edits.append("  set net [[ord::get_db_block] findNet $name]")
    edits.append("  if { $net == \"NULL\" } { set net [odb::dbNet_create [ord::get_db_block] $name] }")
    edits.append("  return $net")
    edits.append("}")
    for net in new_nets:
        edits.append(f"odb::dbNet_create $block {{{net}}}")
    for name in order:
        cell, pins = patched.cells[name]
        master = cell
        if is_sequential(library, cell) and cell.startswith("DFF"):
            master = "SDFHx1_ASAP7_75t_L"
        edits.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{created[name]}}}]")
        for pin, nets in pins.items():
            if pin == "CLK" and is_sequential(library, cell):
                continue
            net = net_map.get(nets[0]) if pin in library.inputs.get(cell, []) else None
            if net is None and pin not in library.inputs.get(cell, []):
                net = net_map.get(nets[0])
                if net is None:
                    fresh = f"{arguments.prefix}net_{len(new_nets)}"
                    new_nets.append(fresh)
                    net_map[nets[0]] = fresh
                    edits.append(f"odb::dbNet_create $block {{{fresh}}}")
                    net = fresh
            if net is None:
                raise SystemExit(f"eco_cones: pin {name}/{pin} has no net")
            if net.startswith("1'b"):
                edits.append(f"eco_tie $inst {pin} {net[-1]}")
            else:
                edits.append(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]")
        if is_sequential(library, cell):
            clock = pins["CLK"][0]
            siblings = [n for n, (c, p) in patched.cells.items()
                        if n != name and is_sequential(library, c) and p.get("CLK", [None])[0] == clock
                        and register_key(n) in old_sequential]
            siblings = [old_sequential[register_key(n)] for n in siblings[:8]]
            edits.append(f"eco_clock $inst {{{' '.join('{' + s + '}' for s in siblings)}}}")
    for instance, pin, target in rewired:
        edits.append(f"set iterm [[$block findInst {{{instance}}}] findITerm {pin}]")
        edits.append("$iterm disconnect")
        edits.append(f"$iterm connect [eco_net {{{target}}}]")
    for name in sorted(dead):
        edits.append(f"odb::dbInst_destroy [$block findInst {{{name}}}]")
    with open(arguments.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"patterns {arguments.patterns}\n")
        handle.write(f"endpoints_changed {len(changed)}\n")
        handle.write(f"registers_added {len(added_registers)}\n")
        handle.write(f"cells_added {len(created)}\n")
        handle.write(f"cells_removed {len(dead)}\n")
        handle.write(f"nets_added {len(new_nets)}\n")
        for key in changed:
            handle.write(f"changed {key[0]}/{key[1]}\n")
        for register in added_registers:
            handle.write(f"new_register {register}\n")
        for name in sorted(dead):
            handle.write(f"removed {name} {layout.cells[name][0]}\n")
        for name in order:
            handle.write(f"added {created[name]} {patched.cells[name][0]}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added_registers)} registers added, "
          f"{len(created)} cells added, {len(dead)} removed")


if __name__ == "__main__":
    sys.exit(main())
