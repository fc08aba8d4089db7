#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser(description="point a design file's source lists into a copy of the tree")
parser.add_argument("design")
parser.add_argument("prefix")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


for key in ("files", "inc"):
    design[key] = [moved(path) for path in design.get(key, [])]
design["model"] = moved(design["model"])
flow = design.get("flow", {})
if "sdc" in flow:
    flow["sdc"] = [moved(path) for path in flow["sdc"]]
bench = design.get("bench", {})
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = [moved(path) for path in bench[key]]

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
