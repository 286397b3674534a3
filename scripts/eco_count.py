#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_count.py  ECO changes against the start, and banned cells
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
import tkinter
from collections import Counter

# Fill, tap and decap cells carry no function: the ECO fills its gaps
# anew, and the taps and end caps are fixed. The SRAMs are fixed too, and
# the sign-off's count of placed cells leaves them out as well.
PHYSICAL_ONLY = re.compile(r"__(fill|tap|decap)")
CELL_LIBRARY = "sky130_fd_sc_hd__"
SHOWN = 10


def read_banned(settings):
    for name, default in (("NETLIST", ""), ("FLOW_SDC", ""), ("PNR_DIR", "build/pnr"), ("KIT_DIR", "build/kit")):
        os.environ.setdefault(name, default)
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{settings}}}")
    banned = []
    for variable in ("banned_delay_cells", "banned_mux_cells"):
        banned += [str(item) for item in tcl.splitlist(tcl.getvar(variable))]
    return banned


def read_components(path):
    components = {}
    inside = False
    statement = []
    with open(path) as design:
        for line in design:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line.split()
            if not statement or statement[-1] != ";":
                continue
            words, statement = statement, []
            if words[0] != "-":
                sys.exit(f"ECO COUNT FAIL: unreadable component in {path}: {' '.join(words)}")
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            components[words[1]] = (words[2], place)
    if not components:
        sys.exit(f"ECO COUNT FAIL: no components in {path}")
    return components


def counted(master):
    return master.startswith(CELL_LIBRARY) and not PHYSICAL_ONLY.search(master)


def show(title, names, total=None):
    print(f"{title:<10} {len(names) if total is None else total:7d}  {' '.join(names[:SHOWN])}"
          + (" ..." if len(names) > SHOWN else ""))


def main():
    parser = argparse.ArgumentParser(description="Count the ECO's changed instances and its banned cells.")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--settings", required=True, help="flow settings with the banned cells")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share of changes in percent")
    parser.add_argument("--list", help="file for the names of every changed instance")
    args = parser.parse_args()

    banned = set(read_banned(args.settings))
    if len(banned) != 8:
        sys.exit(f"ECO COUNT FAIL: {len(banned)} banned cells in {args.settings}, expected 8")
    start = {name: value for name, value in read_components(args.start).items() if counted(value[0])}
    final = {name: value for name, value in read_components(args.final).items() if counted(value[0])}

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    kept = sorted(set(start) & set(final))
    resized = [name for name in kept if start[name][0] != final[name][0]]
    moved = [name for name in kept if start[name][1] != final[name][1]]
    left = sorted(name for name, (master, _) in final.items() if master in banned)

    changes = len(added) + len(removed) + len(resized)
    share = 100.0 * changes / len(start)
    print(f"counted    cells of {CELL_LIBRARY}* but fill, tap and decap; SRAMs left out")
    print(f"start      {len(start):7d}  {args.start}")
    print(f"final      {len(final):7d}  {args.final}")
    show("added", added)
    show("removed", removed)
    show("resized", resized)
    show("moved", moved)
    print(f"changes    {changes:7d}  added, removed and resized: {share:.2f}% of the start (limit {args.limit:g}%)")

    swaps = Counter(f"{start[name][0]} -> {final[name][0]}" for name in resized)
    for swap, count in sorted(swaps.items()):
        print(f"  resized  {count:5d}  {swap}")
    for master, count in sorted(Counter(final[name][0] for name in added).items()):
        print(f"  added    {count:5d}  {master}")
    for master, count in sorted(Counter(start[name][0] for name in removed).items()):
        print(f"  removed  {count:5d}  {master}")

    if args.list:
        with open(args.list, "w") as names:
            for kind, group in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in group:
                    names.write(f"{kind} {name}\n")

    faults = 0
    if left:
        show("banned", left)
        for master, count in sorted(Counter(final[name][0] for name in left).items()):
            print(f"  banned   {count:5d}  {master}")
        faults += 1
    else:
        print(f"banned     {0:7d}")
    if share > args.limit:
        print(f"ECO COUNT FAIL: {changes} changes are {share:.2f}% of {len(start)} instances, over {args.limit:g}%")
        faults += 1
    if left:
        print(f"ECO COUNT FAIL: {len(left)} banned instances in {args.final}")
    if faults:
        return 1
    print("ECO COUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
