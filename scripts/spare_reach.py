#!/usr/bin/env python3
# ---------------------------------------------------------------
# spare_reach.py  spare groups near the register bank and lanes
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict

from check_floorplan import read_lef, read_settings

UNITS = [("u_regs", re.compile(r"^\\?u_regs\."))] + [
    (f"gen_lane[{lane}]", re.compile(rf"^\\?gen_lane\[{lane}\]\.")) for lane in range(4)]
PLACEMENT = re.compile(r" \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
ROTATED = {"W", "E", "FW", "FE"}


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(lines):
    words = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if text.startswith("END "):
            if words:
                raise ParseError(f"line {start}: statement not closed before {text}")
            return
        if not text:
            continue
        if not words:
            start = number
        words.append(text)
        if text.endswith(";"):
            yield start, " ".join(words)
            words = []
    raise ParseError("end of file inside a section")


def needed(name, prefix):
    return name.startswith(prefix + "_") or any(form.match(name) for _, form in UNITS)


def read_def(path, prefix):
    units = None
    components = {}
    spare_nets = {}
    seen = set()
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for _, line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                seen.add("COMPONENTS")
                for start, text in statements(lines):
                    words = text.split()
                    match = PLACEMENT.search(text)
                    if len(words) < 3 or words[0] != "-":
                        raise ParseError(f"line {start}: component not understood: {text[:100]}")
                    name = unescape(words[1])
                    if not match:
                        if needed(name, prefix):
                            raise ParseError(f"line {start}: component not understood: {text[:100]}")
                        continue
                    status, x, y, orient = match.groups()
                    components[name] = {"master": words[2], "status": status,
                                        "location": (int(x), int(y)), "orient": orient}
            elif line.startswith("NETS "):
                seen.add("NETS")
                for start, text in statements(lines):
                    head = text.split(" + ", 1)[0].rstrip(" ;").split()
                    if len(head) < 2 or head[0] != "-" or (len(head) - 2) % 4:
                        raise ParseError(f"line {start}: net not understood: {text[:100]}")
                    members = [(unescape(head[index + 1]), head[index + 2]) for index in range(2, len(head), 4)]
                    if any(component.startswith(prefix + "_") for component, _ in members):
                        spare_nets[head[1]] = members
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise ParseError(f"no {section} section")
    return units, components, spare_nets


def cell_box(component, macro, units):
    width, height = macro.width, macro.height
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = (value / units for value in component["location"])
    return x, y, x + width, y + height


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def distance(point, other):
    return abs(point[0] - other[0]) + abs(point[1] - other[1])


# ---------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------
def spare_groups(components, macros, units, prefix, spare_nets):
    name_form = re.compile(rf"^{re.escape(prefix)}_(\d+)_(\w+?)(?:_\d+)?$")
    groups = defaultdict(dict)
    for name, component in components.items():
        match = name_form.match(name)
        if match:
            groups[match.group(1)][name] = (match.group(2), component)

    pin_net = {}
    for net, members in spare_nets.items():
        for member in members:
            pin_net[member] = net

    result = {}
    for number, members in sorted(groups.items()):
        ties = [name for name, (function, _) in members.items() if function == "tie"]
        if len(ties) != 1:
            raise ParseError(f"spare group {number} has {len(ties)} tie cells")
        tie_nets = {level: pin_net.get((ties[0], level)) for level in ("LO", "HI")}
        points = []
        free = defaultdict(int)
        for name, (function, component) in members.items():
            macro = macros[component["master"]]
            points.append(centre(cell_box(component, macro, units)))
            if function == "tie" or not spare_is_free(name, macro, pin_net, spare_nets, tie_nets):
                continue
            free[function] += 1
        x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        result[number] = {"centre": (x, y), "free": free}
    return result


def spare_is_free(name, macro, pin_net, spare_nets, tie_nets):
    for pin, data in macro.pins.items():
        if data.get("use") in ("POWER", "GROUND"):
            continue
        net = pin_net.get((name, pin))
        if data.get("direction") == "OUTPUT":
            if net is not None and len(spare_nets[net]) > 1:
                return False
        elif data.get("direction") == "INPUT":
            level = "HI" if pin == "RESET_B" else "LO"
            if net is None or net != tie_nets[level]:
                return False
    return True


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
def unit_report(label, cells, groups, functions, reach):
    lines = []
    boxes = [box for _, box in cells]
    points = [centre(box) for box in boxes]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)

    nearest = {}
    for number, group in groups.items():
        nearest[number] = min(distance(point, group["centre"]) for point in points)
    near = sorted((value, number) for number, value in nearest.items() if value <= reach)
    farthest, farthest_cell = max(
        (min(distance(point, group["centre"]) for group in groups.values()), name)
        for (name, _), point in zip(cells, points))

    lines.append(f"{label}")
    lines.append(f"  cells          {len(cells)}")
    lines.append(f"  bounding box   {left:.1f} {bottom:.1f} to {right:.1f} {top:.1f} um "
                 f"({right - left:.1f} by {top - bottom:.1f} um)")
    lines.append(f"  groups within {reach:.0f} um   {len(near)}")
    lines.append(f"  farthest cell  {farthest:.1f} um from a group centre ({farthest_cell})")
    header = f"  {'group':>5} {'x':>8} {'y':>8} {'dist':>6} " + " ".join(f"{function:>5}" for function in functions)
    lines.append(header + "  free")
    for value, number in near:
        group = groups[number]
        counts = [group["free"].get(function, 0) for function in functions]
        lines.append(f"  {number:>5} {group['centre'][0]:8.1f} {group['centre'][1]:8.1f} {value:6.1f} "
                     + " ".join(f"{count:>5}" for count in counts) + f"  {sum(counts):>4}")
    if near:
        totals = [sum(groups[number]["free"].get(function, 0) for _, number in near) for function in functions]
        lines.append(f"  {'all':>5} {'':>8} {'':>8} {'':>6} " + " ".join(f"{count:>5}" for count in totals)
                     + f"  {sum(totals):>4}")
    return lines, len(near), farthest


def main():
    parser = argparse.ArgumentParser(description="Spare groups within reach of the register bank and of each lane.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out")
    args = parser.parse_args()

    value, values = read_settings(args.settings)
    prefix = value("spare_prefix")
    reach = float(value("spare_reach"))
    functions = [entry.split()[0] for entry in values("spare_group")]

    macros = {}
    sites = {}
    for path in args.lef:
        read_lef(path, macros, sites)
    try:
        units, components, spare_nets = read_def(args.def_file, prefix)
        unknown = sorted({component["master"] for name, component in components.items()
                          if component["master"] not in macros and needed(name, prefix)})
        if unknown:
            raise ParseError(f"no LEF macro for {', '.join(unknown[:5])}")
        groups = spare_groups(components, macros, units, prefix, spare_nets)
    except (OSError, ParseError) as error:
        print(f"spare_reach: FAIL: {error}")
        return 1
    if not groups:
        print(f"spare_reach: FAIL: no spare group ({prefix}_NNN_) in {args.def_file}")
        return 1

    # Units by name, standard cells only
    free = sum(sum(group["free"].values()) for group in groups.values())
    report = [f"# {len(groups)} spare groups in {args.def_file}, {free} free spares, reach {reach:.0f} um",
              "# Manhattan distance in um from the unit's cell centres to each group's centre",
              "# free spares by function, with outputs open and inputs on the group's tie nets",
              ""]
    summary = []
    failures = []
    for label, form in UNITS:
        cells = []
        blocks = []
        for name, component in components.items():
            if not form.match(name):
                continue
            macro = macros[component["master"]]
            if macro.lef_class == "BLOCK":
                blocks.append(name)
                continue
            cells.append((name, cell_box(component, macro, units)))
        if not cells:
            failures.append(f"no cell of {label}")
            continue
        lines, near, farthest = unit_report(label, sorted(cells), groups, functions, reach)
        if blocks:
            lines.insert(2, f"  macros         {len(blocks)} not counted ({' '.join(sorted(blocks))})")
        report.extend(lines + [""])
        summary.append(f"{label:<12} {len(cells):>5} cells  {near:>3} groups within {reach:.0f} um  "
                       f"farthest cell {farthest:6.1f} um")

    print("\n".join(report + summary))
    if failures:
        for failure in failures:
            print(f"spare_reach: FAIL: {failure}")
        return 1
    if args.out:
        with open(args.out, "w") as output:
            output.write("\n".join(report + summary) + "\n")
    print("spare_reach: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
