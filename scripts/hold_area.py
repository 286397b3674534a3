#!/usr/bin/env python3
# ---------------------------------------------------------------
# hold_area.py  hold-buffer area against the cell area
# ---------------------------------------------------------------
import argparse
import re
import sys

PHYSICAL_ONLY = re.compile(r"__(tap|decap|fill)")
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+)_\d+$")


def read_sizes(lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


def read_components(def_path):
    components = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(def_path) as design:
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    components[match.group(1)] = match.group(2)
    return components


def main():
    parser = argparse.ArgumentParser(description="Check the hold buffers' share of the cell area.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--list", required=True, help="hold buffers written by the repair stage")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share in percent")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    components = read_components(args.def_file)
    if not components:
        sys.exit(f"HOLD AREA FAIL: no components in {args.def_file}")

    cell_area = 0.0
    for name, master in components.items():
        if master in blocks or PHYSICAL_ONLY.search(master):
            continue
        if master not in sizes:
            sys.exit(f"HOLD AREA FAIL: {master} of {name} is in no LEF")
        cell_area += sizes[master]

    # A buffer that a later step removed no longer counts; one that the
    # list names but is no buffer in the layout is a fault of the list.
    listed = 0
    kept = 0
    hold_area = 0.0
    with open(args.list) as names:
        for line in names:
            words = line.split()
            if not words:
                continue
            listed += 1
            master = components.get(words[0].replace("\\", ""), components.get(words[0]))
            if master is None:
                continue
            if not BUFFER.search(master):
                sys.exit(f"HOLD AREA FAIL: {words[0]} is a {master}, not a buffer")
            kept += 1
            hold_area += sizes[master]

    share = 100.0 * hold_area / cell_area
    print(f"hold buffers   {kept} of {listed} listed, {hold_area:.0f} um2")
    print(f"cell area      {cell_area:.0f} um2 (no macros, taps, decaps or fill)")
    print(f"share          {share:.2f}% (limit {args.limit:.0f}%)")
    if share >= args.limit:
        print("HOLD AREA FAIL")
        return 1
    print("HOLD AREA PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
