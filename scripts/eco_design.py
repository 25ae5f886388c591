#!/usr/bin/env python3
"""Points a patched copy's design descriptions at the copy's own RTL and bench files."""

import json
import sys

copy, prefix = sys.argv[1], sys.argv[2].rstrip("/")


def moved(path):
    return f"{prefix}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


for name in ("design.json", "design_1g.json"):
    path = f"{copy}/{name}"
    design = json.load(open(path))
    design["files"] = [moved(p) for p in design["files"]]
    design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
