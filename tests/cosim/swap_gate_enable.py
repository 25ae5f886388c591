import argparse
import re
import sys

# The read gate of filter memory 0 and that of filter memory 1, as the B0 revision's netlists name them.
GATES = [r"\u_filter.gen_macro[0].u_memory.u_read_gate.u_cell", r"\u_filter.gen_macro[1].u_memory.u_read_gate.u_cell"]


def instance_span(text, name):
    found = list(re.finditer(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(", text, re.M))
    if len(found) != 1:
        sys.exit(f"swap_gate_enable: {len(found)} instances named {name}, not one")
    return found[0].start(), text.index(";", found[0].start())


def enable_net(text, span, name):
    nets = re.findall(r"\.ENA\(([^()]*)\)", text[span[0]:span[1]])
    if len(nets) != 1:
        sys.exit(f"swap_gate_enable: {name} has {len(nets)} ENA pins, not one")
    return nets[0].strip()


parser = argparse.ArgumentParser(description="Drives filter memory 0's read clock gate from filter memory 1's read enable.")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

victim, donor = (instance_span(text, name) for name in GATES)
victim_net = enable_net(text, victim, GATES[0])
donor_net = enable_net(text, donor, GATES[1])
if victim_net == donor_net:
    sys.exit(f"swap_gate_enable: both gates already load {victim_net}")

block = text[victim[0]:victim[1]].replace(f".ENA({victim_net})", f".ENA({donor_net})", 1)
text = text[:victim[0]] + block + text[victim[1]:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"swap_gate_enable: ENA of {GATES[0]} moved from {victim_net} to {donor_net}")
