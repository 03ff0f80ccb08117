#!/usr/bin/env python3
"""Writes the patched copy's design file with every path taken from the project's root."""
import json
import sys

source, prefix, out = sys.argv[1:4]
design = json.load(open(source))


def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [rooted(path) for path in bench.get(key, [])]
design["spec"] = rooted(design["spec"])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
