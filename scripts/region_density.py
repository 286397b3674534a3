#!/usr/bin/env python3
# ---------------------------------------------------------------
# region_density.py  cell area and density by floorplan region
# ---------------------------------------------------------------
import argparse
import re
import sys

LANE_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
HISTORY_MASTER = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAMS = {
    "lane0": ("gen_lane[0].u_ram.u_sram", LANE_MASTER),
    "lane1": ("gen_lane[1].u_ram.u_sram", LANE_MASTER),
    "lane2": ("gen_lane[2].u_ram.u_sram", LANE_MASTER),
    "lane3": ("gen_lane[3].u_ram.u_sram", LANE_MASTER),
    "hist0": ("u_hist_ram0.u_sram", HISTORY_MASTER),
    "hist1": ("u_hist_ram1.u_sram", HISTORY_MASTER),
}
KINDS = ("logic", "tap", "decap", "fill")
KIND_PATTERNS = (("tap", re.compile(r"__tap")), ("decap", re.compile(r"__decap")), ("fill", re.compile(r"__fill")))
ROTATED = {"E", "W", "FE", "FW"}
OTHER = "other"


class InputError(Exception):
    pass


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        macro = None
        site = None
        found = 0
        with open_input(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) > 1:
                    site = words[1]
                elif words[0] == "SIZE" and (macro or site):
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path} line {number}: unparsed SIZE")
                    if macro:
                        sizes[macro] = size
                    else:
                        sites[site] = size
                    found += 1
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                    macro = None
                    site = None
        if not found:
            raise InputError(f"no MACRO or SITE sizes in {path}")
    return sizes, sites


def statements(lines, start_number):
    text = []
    first = start_number
    for number, line in enumerate(lines, start_number):
        if line.startswith("END COMPONENTS"):
            if text:
                yield first, " ".join(text)
            yield number, "END COMPONENTS"
            return
        if not line.strip():
            continue
        if not text:
            first = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield first, " ".join(text)
            text = []
    raise InputError("COMPONENTS section has no END COMPONENTS")


def parse_component(number, statement):
    words = statement.replace(";", " ; ").split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"line {number}: unparsed COMPONENTS line: {statement[:100]}")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    break
                x = int(words[index + 2])
                y = int(words[index + 3])
                orient = words[index + 5]
            except (IndexError, ValueError):
                break
            return words[1].replace("\\", ""), words[2], x, y, orient
        if word == "UNPLACED":
            raise InputError(f"line {number}: {words[1]} is not placed")
    raise InputError(f"line {number}: unparsed COMPONENTS line: {statement[:100]}")


def whole_number(words, index, path, number):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        raise InputError(f"{path} line {number}: unparsed {words[0]} statement")


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    with open_input(path) as design:
        number = 0
        for line in design:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = whole_number(words, 3, path, number)
            elif words[0] == "ROW":
                rows.append((number, words))
            elif words[0] == "COMPONENTS":
                declared = whole_number(words, 1, path, number)
                for first, statement in statements(design, number + 1):
                    if statement.startswith("END COMPONENTS"):
                        break
                    components.append(parse_component(first, statement))
                break
    if units is None:
        raise InputError(f"no UNITS DISTANCE MICRONS in {path}")
    if not rows:
        raise InputError(f"no ROW statements in {path}")
    if declared is None:
        raise InputError(f"no COMPONENTS section in {path}")
    return units, rows, components, declared


def read_congestion(path):
    entries = []
    entry = None
    with open_input(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("srcs:"):
                continue
            match = re.match(r"violation type: (Horizontal|Vertical) congestion$", text)
            if match:
                if entry is not None:
                    raise InputError(f"{path} line {number}: block before it has no bbox")
                entry = {"direction": match.group(1)[0]}
                continue
            if entry is None:
                raise InputError(f"{path} line {number}: unparsed line: {text[:100]}")
            match = re.match(r"comment: capacity:\d+ usage:\d+ congestion:(-?\d+)$", text)
            if match:
                entry["overflow"] = int(match.group(1))
                continue
            match = re.match(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
            if match and "overflow" in entry:
                x0, y0, x1, y1 = (float(value) for value in match.groups())
                entry["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                entries.append(entry)
                entry = None
                continue
            raise InputError(f"{path} line {number}: unparsed line: {text[:100]}")
    if entry is not None:
        raise InputError(f"{path}: last block has no bbox")
    return entries


# ---------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------
def core_box(rows, sites, units):
    parsed = []
    for number, words in rows:
        try:
            parsed.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                           int(words[11]), int(words[12])))
        except (IndexError, ValueError):
            raise InputError(f"line {number}: unparsed ROW statement")
    row_ys = sorted({row[2] for row in parsed})
    pitches = [upper - lower for lower, upper in zip(row_ys, row_ys[1:])]

    x0 = y0 = x1 = y1 = None
    for site, x, y, count_x, count_y, step_x, step_y in parsed:
        # The cell LEF carries no SITE, so the row pitch stands in for the site height.
        if site in sites:
            site_width, site_height = (round(value * units) for value in sites[site])
        elif pitches:
            site_width, site_height = step_x, min(pitches)
        else:
            raise InputError(f"no size for site {site}")
        right = x + (count_x - 1) * step_x + site_width
        top = y + (count_y - 1) * step_y + site_height
        x0 = x if x0 is None else min(x0, x)
        y0 = y if y0 is None else min(y0, y)
        x1 = right if x1 is None else max(x1, right)
        y1 = top if y1 is None else max(y1, top)
    return (x0, y0, x1, y1)


def footprint(x, y, orient, size, units):
    width, height = (round(value * units) for value in size)
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def find_srams(components, sizes, units):
    by_name = {}
    for name, master, x, y, orient in components:
        if master.startswith("sky130_sram_"):
            by_name[name] = (master, x, y, orient)
    boxes = {}
    for key, (name, master) in SRAMS.items():
        if name not in by_name:
            raise InputError(f"SRAM {name} is missing ({len(by_name)} SRAMs in the DEF, 6 expected)")
        found, x, y, orient = by_name[name]
        if found != master:
            raise InputError(f"SRAM {name} is a {found}, not a {master}")
        if master not in sizes:
            raise InputError(f"master {master} is in no LEF")
        boxes[key] = footprint(x, y, orient, sizes[master], units)
    if len(by_name) != len(SRAMS):
        raise InputError(f"{len(by_name)} SRAMs in the DEF, 6 expected")
    return boxes


def check_arrangement(box):
    order = (
        ("lane0 above lane2", box["lane0"][1] >= box["lane2"][3]),
        ("lane1 above lane3", box["lane1"][1] >= box["lane3"][3]),
        ("lane0 west of lane1", box["lane0"][2] <= box["lane1"][0]),
        ("lane2 west of lane3", box["lane2"][2] <= box["lane3"][0]),
        ("hist1 above hist0", box["hist1"][1] >= box["hist0"][3]),
        ("history west of the lanes", max(box["hist0"][2], box["hist1"][2]) <= min(box["lane0"][0], box["lane2"][0])),
    )
    broken = [label for label, holds in order if not holds]
    if broken:
        raise InputError("SRAMs do not stand as the regions assume: " + ", ".join(broken))


def build_regions(core, box):
    core_x0, core_y0, core_x1, core_y1 = core
    lane0, lane1, lane2, lane3 = box["lane0"], box["lane1"], box["lane2"], box["lane3"]
    hist0, hist1 = box["hist0"], box["hist1"]

    # SRAM edges
    south_row_top = max(lane2[3], lane3[3])
    north_row_bottom = min(lane0[1], lane1[1])
    rows_bottom = min(lane2[1], lane3[1])
    rows_top = max(lane0[3], lane1[3])
    west_column_west = min(lane0[0], lane2[0])
    west_column_east = max(lane0[2], lane2[2])
    east_column_west = min(lane1[0], lane3[0])
    east_column_east = max(lane1[2], lane3[2])
    history_west = min(hist0[0], hist1[0])
    history_east = max(hist0[2], hist1[2])

    # first match wins
    regions = [
        ("central channel", (west_column_west, south_row_top, core_x1, north_row_bottom)),
        ("east strip", (east_column_east, core_y0, core_x1, core_y1)),
        ("lane gap", (west_column_east, rows_bottom, east_column_west, rows_top)),
        ("south edge channel", (west_column_west, core_y0, east_column_east, rows_bottom)),
        ("north edge channel", (west_column_west, rows_top, east_column_east, core_y1)),
        ("history-lane gap", (history_east, core_y0, west_column_west, core_y1)),
        ("history gap", (core_x0, hist0[3], history_east, hist1[1])),
        ("west channel", (core_x0, hist0[1], history_west, hist1[3])),
        ("south of history 0", (history_west, core_y0, history_east, hist0[1])),
        ("north of history 1", (history_west, hist1[3], history_east, core_y1)),
    ]
    # clip to core
    clipped = []
    for name, (x0, y0, x1, y1) in regions:
        x0, y0 = max(x0, core_x0), max(y0, core_y0)
        x1, y1 = max(min(x1, core_x1), x0), max(min(y1, core_y1), y0)
        clipped.append((name, (x0, y0, x1, y1)))
    return clipped


def inside(point, rect):
    return rect[0] <= point[0] < rect[2] and rect[1] <= point[1] < rect[3]


def locate(point, regions):
    for name, rect in regions:
        if inside(point, rect):
            return name
    return OTHER


def free_areas(core, regions, macros):
    # Areas follow the same first-match rule as the cells, so overlapping
    # rectangles are not counted twice; the SRAM footprints count nowhere.
    xs = {core[0], core[2]}
    ys = {core[1], core[3]}
    for rect in [rect for _, rect in regions] + list(macros):
        xs.update(min(max(value, core[0]), core[2]) for value in (rect[0], rect[2]))
        ys.update(min(max(value, core[1]), core[3]) for value in (rect[1], rect[3]))
    xs = sorted(xs)
    ys = sorted(ys)
    areas = {name: 0 for name, _ in regions}
    areas[OTHER] = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if any(inside(centre, rect) for rect in macros):
                continue
            areas[locate(centre, regions)] += (x1 - x0) * (y1 - y0)
    return areas


# ---------------------------------------------------------------
# Tally
# ---------------------------------------------------------------
def kind_of(master):
    for kind, pattern in KIND_PATTERNS:
        if pattern.search(master):
            return kind
    return "logic"


def tally_cells(components, sizes, units, regions):
    sram_names = {name for name, _ in SRAMS.values()}
    totals = {name: {kind: 0.0 for kind in KINDS} for name, _ in regions}
    totals[OTHER] = {kind: 0.0 for kind in KINDS}
    counts = {name: 0 for name in totals}
    for name, master, x, y, orient in components:
        if name in sram_names:
            continue
        if master not in sizes:
            raise InputError(f"unknown master {master} of {name}")
        rect = footprint(x, y, orient, sizes[master], units)
        centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        region = locate(centre, regions)
        kind = kind_of(master)
        totals[region][kind] += sizes[master][0] * sizes[master][1]
        if kind != "fill":
            counts[region] += 1
    return totals, counts


def tally_congestion(entries, units, regions):
    overflow = {name: {"H": 0, "V": 0} for name, _ in regions}
    overflow[OTHER] = {"H": 0, "V": 0}
    for entry in entries:
        centre = (entry["centre"][0] * units, entry["centre"][1] * units)
        overflow[locate(centre, regions)][entry["direction"]] += entry["overflow"]
    return overflow


# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
def table(def_path, units, core, boxes, regions, areas, totals, counts, overflow, entries):
    scale = float(units)
    square = scale * scale

    # outline
    lines = [
        f"def          {def_path}",
        f"core         ({core[0] / scale:.2f}, {core[1] / scale:.2f}) - ({core[2] / scale:.2f}, {core[3] / scale:.2f}) um",
    ]
    for key, (name, _) in SRAMS.items():
        rect = boxes[key]
        lines.append(f"{key:12s} {name:26s} ({rect[0] / scale:8.2f}, {rect[1] / scale:8.2f}) - "
                     f"({rect[2] / scale:8.2f}, {rect[3] / scale:8.2f})")
    lines.append("")

    # regions
    header = (f"{'region':20s} {'size um':>17s} {'area um2':>11s} {'cells':>7s} {'logic um2':>11s} "
              f"{'tap um2':>9s} {'decap um2':>9s} {'fill um2':>11s} {'density':>8s}")
    if overflow is not None:
        header += f" {'H overflow':>10s} {'V overflow':>10s}"
    lines.append(header)
    lines.append("-" * len(header))

    rects = dict(regions)
    rects[OTHER] = None
    grand = {kind: 0.0 for kind in KINDS}
    grand_area = 0
    grand_cells = 0
    grand_overflow = {"H": 0, "V": 0}
    for name in list(rects):
        rect = rects[name]
        size = "-" if rect is None else f"{(rect[2] - rect[0]) / scale:.1f} x {(rect[3] - rect[1]) / scale:.1f}"
        area = areas[name] / square
        used = totals[name]["logic"] + totals[name]["tap"] + totals[name]["decap"]
        density = f"{100 * used / area:7.1f}%" if areas[name] > 0 else f"{'-':>8s}"
        row = (f"{name:20s} {size:>17s} {area:11.0f} {counts[name]:7d} {totals[name]['logic']:11.0f} "
               f"{totals[name]['tap']:9.0f} {totals[name]['decap']:9.0f} {totals[name]['fill']:11.0f} {density}")
        if overflow is not None:
            row += f" {overflow[name]['H']:10d} {overflow[name]['V']:10d}"
            for direction in grand_overflow:
                grand_overflow[direction] += overflow[name][direction]
        lines.append(row)
        for kind in KINDS:
            grand[kind] += totals[name][kind]
        grand_area += areas[name]
        grand_cells += counts[name]

    # totals
    lines.append("-" * len(header))
    area = grand_area / square
    used = grand["logic"] + grand["tap"] + grand["decap"]
    row = (f"{'total':20s} {'':>17s} {area:11.0f} {grand_cells:7d} {grand['logic']:11.0f} "
           f"{grand['tap']:9.0f} {grand['decap']:9.0f} {grand['fill']:11.0f} {100 * used / area:7.1f}%")
    if overflow is not None:
        row += f" {grand_overflow['H']:10d} {grand_overflow['V']:10d}"
    lines.append(row)

    # legend
    lines.append("")
    lines.append("area: region less earlier regions and SRAM footprints; cells: placed cells, no fill")
    lines.append("density: logic, tap and decap area over the region's area")
    lines.append("other: core left by the regions, and anything centred outside the core or on an SRAM")
    if overflow is not None:
        lines.append(f"overflow: congestion tracks summed by bbox centre, {len(entries)} report entries")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cell area and local density of each floorplan region.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and SRAM LEF files")
    parser.add_argument("--congestion", help="global-route congestion report")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    try:
        # inputs
        sizes, sites = read_lef(args.lef)
        units, rows, components, declared = read_def(args.def_file)
        entries = read_congestion(args.congestion) if args.congestion else None

        # floorplan
        core = core_box(rows, sites, units)
        boxes = find_srams(components, sizes, units)
        if len(components) != declared:
            raise InputError(f"{args.def_file} declares {declared} COMPONENTS but holds {len(components)}")
        check_arrangement(boxes)
        regions = build_regions(core, boxes)
        areas = free_areas(core, regions, list(boxes.values()))

        # tallies
        totals, counts = tally_cells(components, sizes, units, regions)
        overflow = tally_congestion(entries, units, regions) if entries is not None else None
    except InputError as error:
        print(f"region_density: {error}", file=sys.stderr)
        return 1

    text = table(args.def_file, units, core, boxes, regions, areas, totals, counts, overflow, entries)
    sys.stdout.write(text)
    if args.out:
        try:
            with open(args.out, "w") as output:
                output.write(text)
        except OSError as error:
            print(f"region_density: cannot write {args.out}: {error.strerror}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
