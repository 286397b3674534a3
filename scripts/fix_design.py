#!/usr/bin/env python3
# ---------------------------------------------------------------
# fix_design.py  design description of the patched sources
# ---------------------------------------------------------------
"""Point a patched copy's design.json at the copied RTL, bench and model."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    copy = os.path.join(args.prefix, path)
    if not os.path.exists(copy):
        sys.exit(f"fix_design: {copy} does not exist")
    return copy


# Copied folders
for key in ("files", "inc"):
    design[key] = [moved(path) for path in design[key]]
for key in ("files", "inc"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
design["model"] = moved(design["model"])

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
