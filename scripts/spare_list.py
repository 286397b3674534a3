#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_list.py  spare cells of a layout, as a text view
# ---------------------------------------------------------------
import argparse
import re
import sys

from check_floorplan import Design, read_lef


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout with their group, place and use.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the output pins")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    design = Design(args.def_file)
    macros = {}
    sites = {}
    for path in args.lef:
        read_lef(path, macros, sites)

    pin_net = {}
    for net, members in design.nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net

    name_form = re.compile(rf"^{re.escape(args.prefix)}_(\d+)_(\w+?)(?:_(\d+))?$")
    rows = []
    for name, component in design.components.items():
        match = name_form.match(name)
        if not match:
            continue
        master = component["master"]
        if master not in macros:
            sys.exit(f"spare_list: no LEF macro {master} for {name}")
        if component["location"] is None:
            sys.exit(f"spare_list: {name} is not placed")
        outputs = [pin for pin, data in macros[master].pins.items() if data.get("direction") == "OUTPUT"]
        loaded = [pin for pin in outputs if (name, pin) in pin_net and len(design.nets[pin_net[(name, pin)]]) > 1]
        if match.group(2) == "tie":
            use = "tie"
        else:
            use = "used" if loaded else "free"
        x, y = component["location"]
        rows.append((int(match.group(1)), name, master.replace("sky130_fd_sc_hd__", ""), match.group(1),
                     match.group(2), design.um(x), design.um(y), component["orient"], component["status"], use))
    if not rows:
        sys.exit(f"spare_list: no cell named {args.prefix}_NNN_ in {args.def_file}")

    rows.sort()
    with open(args.out, "w") as output:
        for note in args.note:
            output.write(f"# {note}\n")
        output.write("# place is the cell's lower left corner in um\n")
        output.write(f"{'instance':<20} {'cell':<10} {'group':>5} {'function':<9} {'x':>9} {'y':>9} "
                     f"{'orient':<6} {'status':<6} use\n")
        for _, name, cell, group, function, x, y, orient, status, use in rows:
            output.write(f"{name:<20} {cell:<10} {group:>5} {function:<9} {x:9.3f} {y:9.3f} "
                         f"{orient:<6} {status:<6} {use}\n")
    used = sum(1 for row in rows if row[-1] == "used")
    groups = len({row[3] for row in rows})
    print(f"spare_list: {len(rows)} cells in {groups} groups, {used} in use, written to {args.out}")


if __name__ == "__main__":
    main()
