#!/usr/bin/env python3
"""Turns the equivalence checker's witness on two cut cones into register states for scripts/eco_cones.py.

The cones are cut at registers by scripts/extract_cone.py, whose summary names the register behind each leaf; the
checker's report gives each leaf's value in the state where the two cones differ. A leaf of a register's Q or QN pin
stands for the register's state.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--report", required=True, help="the checker's report.json")
parser.add_argument("--summary", required=True, help="extract_cone.py's summary of the cut")
parser.add_argument("--note", required=True, help="what the witness separates, written into the file")
parser.add_argument("-o", "--output", required=True, help="the witness file, to which the state is added")
arguments = parser.parse_args()

with open(arguments.report) as handle:
    report = json.load(handle)
differences = report.get("comparison", {}).get("differences", [])
if report.get("verdict") != "NOT-EQUIVALENT" or not differences or not differences[0].get("witness_complete"):
    sys.exit("eco_witness: the report holds no complete witness")
witness = differences[0]["witness"]

leaves = {}
with open(arguments.summary) as handle:
    for line in handle:
        match = re.match(r"\s*leaf (\S+)\s+register (\S+)/(Q|QN)$", line.rstrip())
        if match:
            leaves[match.group(1)] = match.group(2)
missing = sorted(set(witness) - set(leaves))
if missing:
    sys.exit(f"eco_witness: {len(missing)} witness values have no register leaf, such as {missing[:3]}")

registers = {leaves[leaf]: int(value) for leaf, value in sorted(witness.items())}
try:
    with open(arguments.output) as handle:
        content = json.load(handle)
except FileNotFoundError:
    content = {"generated_by": "scripts/eco_witness.py, one witness a run of the equivalence checker", "witnesses": []}
if any(entry["registers"] == registers for entry in content["witnesses"]):
    sys.exit("eco_witness: this witness is already in the file, so the cone search did not take it")
content["witnesses"].append({"note": arguments.note, "registers": registers})
with open(arguments.output, "w") as handle:
    json.dump(content, handle, indent=1, sort_keys=True)
    handle.write("\n")
print(f"eco_witness: witness {len(content['witnesses'])}, {len(registers)} register states, in {arguments.output}")
