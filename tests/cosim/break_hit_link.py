import argparse
import re
import sys

FLOPS = [r"\u_filter.filter_hit_q[0]$_DFF_P_", r"\u_filter.filter_hit_q[1]$_DFF_P_"]


def instance_span(text, name):
    found = list(re.finditer(r"^\s*\w+\s+" + re.escape(name) + r"\s+\(", text, re.M))
    if len(found) != 1:
        sys.exit(f"break_hit_link: {len(found)} instances named {name}, not one")
    return found[0].start(), text.index(";", found[0].start())


def d_net(text, span, name):
    nets = re.findall(r"\.D\(([^()]*)\)", text[span[0]:span[1]])
    if len(nets) != 1:
        sys.exit(f"break_hit_link: {name} has {len(nets)} D pins, not one")
    return nets[0].strip()


parser = argparse.ArgumentParser(description="Moves the D pin of the first hit flag onto the D net of the second.")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# LINK TO BREAK
victim, donor = (instance_span(text, name) for name in FLOPS)
victim_net = d_net(text, victim, FLOPS[0])
donor_net = d_net(text, donor, FLOPS[1])
if victim_net == donor_net:
    sys.exit(f"break_hit_link: both hit flags already load {victim_net}")

block = text[victim[0]:victim[1]].replace(f".D({victim_net})", f".D({donor_net})", 1)
text = text[:victim[0]] + block + text[victim[1]:]

with open(arguments.output, "w") as output:
    output.write(text)
print(f"break_hit_link: D of {FLOPS[0]} moved from {victim_net} to {donor_net}")
