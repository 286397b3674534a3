#!/usr/bin/env python3
# ---------------------------------------------------------------
# pin_order.py  port order by edge, from the final DEF
# ---------------------------------------------------------------
import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")

# DEF orientation as a map of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Die box and pin shapes of the DEF, in database units."""
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(n) for n in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        sys.exit(f"pin_order: DIEAREA is not a rectangle: {line.strip()}")
                    die = points
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[0] == "-":
                current = {"name": words[1], "direction": "", "use": "SIGNAL", "shapes": []}
                pins.append(current)
            if current is None:
                sys.exit(f"pin_order: unexpected line in PINS: {line.strip()}")
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if match:
                current["direction"] = match.group(1).lower()
            match = re.search(r"\+ USE (\w+)", line)
            if match:
                current["use"] = match.group(1)
            if words[0] == "+" and words[1] == "PORT":
                current["shapes"].append({"rects": []})
            match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if not current["shapes"]:
                    current["shapes"].append({"rects": []})
                layer = match.group(1)
                box = [int(match.group(n)) for n in range(2, 6)]
                current["shapes"][-1]["rects"].append((layer, box))
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if not current["shapes"]:
                    current["shapes"].append({"rects": []})
                shape = current["shapes"][-1]
                shape["origin"] = (int(match.group(2)), int(match.group(3)))
                shape["orient"] = match.group(4)
        else:
            sys.exit("pin_order: no END PINS in the DEF")
    if units is None or die is None:
        sys.exit("pin_order: the DEF has no UNITS or DIEAREA ahead of PINS")
    return units, die, pins


def place(shape, pin):
    """Shapes of a pin port moved to its place, as (layer, box)."""
    if "origin" not in shape:
        sys.exit(f"pin_order: {pin} has a port without a place")
    turn = ORIENTATIONS.get(shape["orient"])
    if turn is None:
        sys.exit(f"pin_order: {pin} has the orientation {shape['orient']}")
    ox, oy = shape["origin"]
    placed = []
    for layer, (x1, y1, x2, y2) in shape["rects"]:
        ax, ay = turn(x1, y1)
        bx, by = turn(x2, y2)
        placed.append((layer, (ox + min(ax, bx), oy + min(ay, by), ox + max(ax, bx), oy + max(ay, by))))
    if not placed:
        sys.exit(f"pin_order: {pin} has a port without a shape")
    return placed


def edge_of(box, die):
    """The die edge that a shape touches; None for one inside the die."""
    x1, y1, x2, y2 = box
    dx1, dy1, dx2, dy2 = die
    touching = [edge for edge, hit in zip(EDGES, (x1 <= dx1, y1 <= dy1, x2 >= dx2, y2 >= dy2)) if hit]
    if len(touching) == 1:
        return touching[0]
    return None


def main():
    parser = argparse.ArgumentParser(description="Port order by edge, from a DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--note", action="append", default=[], help="generated-file note, one line each")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    um = lambda value: value / units

    # Signal pins by edge, supply straps over the core
    by_edge = {edge: [] for edge in EDGES}
    straps = []
    for pin in pins:
        for shape in pin["shapes"]:
            for layer, box in place(shape, pin["name"]):
                entry = (pin, layer, box)
                if pin["use"] in ("POWER", "GROUND"):
                    straps.append(entry)
                    continue
                edge = edge_of(box, die)
                if edge is None:
                    sys.exit(f"pin_order: {pin['name']} on {layer} touches no single die edge")
                by_edge[edge].append(entry)

    signal_count = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND"))
    placed_count = len({entry[0]["name"] for entries in by_edge.values() for entry in entries})
    if placed_count != signal_count:
        sys.exit(f"pin_order: {signal_count} signal pins, {placed_count} placed on an edge")

    # Along the west and east edges from the bottom, along the others from the left
    rows = []
    for edge in EDGES:
        along = 1 if edge in ("west", "east") else 0
        ordered = sorted(by_edge[edge], key=lambda entry: ((entry[2][along] + entry[2][along + 2]), entry[0]["name"]))
        for order, (pin, layer, box) in enumerate(ordered, start=1):
            rows.append((pin["name"], pin["direction"], edge, str(order), layer, box))
    straps.sort(key=lambda entry: (entry[0]["name"], entry[2][1], entry[2][0]))
    for order, (pin, layer, box) in enumerate(straps, start=1):
        rows.append((pin["name"], pin["direction"], "core", str(order), layer, box))

    header = ("port", "direction", "edge", "order", "layer", "x", "y", "x1", "y1", "x2", "y2")
    table = [header]
    for name, direction, edge, order, layer, box in rows:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        table.append((name, direction, edge, order, layer, f"{um(x):.3f}", f"{um(y):.3f}",
                      *(f"{um(value):.3f}" for value in box)))
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]

    with open(args.out, "w") as output:
        for line in args.note:
            output.write(f"# {line}\n")
        output.write(f"# die {um(die[0]):.3f} {um(die[1]):.3f} {um(die[2]):.3f} {um(die[3]):.3f} um\n")
        for row in table:
            cells = [row[column].ljust(widths[column]) if column < 5 else row[column].rjust(widths[column])
                     for column in range(len(header))]
            output.write("  ".join(cells).rstrip() + "\n")
    counts = ", ".join(f"{len(by_edge[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {args.out}: {counts}, {len(straps)} supply straps")


if __name__ == "__main__":
    main()
