#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds_layer_diff.py  per-layer mask comparison of two GDS files
# ---------------------------------------------------------------
import argparse
import sys

import klayout.db as db

# sky130 GDS layer numbers (drawing datatype 20, vias 44) named for the
# report; a layer not listed is reported by its number
LAYER_NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
    (81, 4): "areaid.sc", (235, 4): "prbndry",
}
CHANGE_LAYERS = {"met1", "met2", "met3", "met4", "mcon", "via", "via2", "via3"}

parser = argparse.ArgumentParser()
parser.add_argument("start", help="GDS of the start")
parser.add_argument("changed", help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_layer_diff: {path} has no cell {args.top}")
    return layout, top


start_layout, start_top = load(args.start)
changed_layout, changed_top = load(args.changed)

keys = set()
for layout in (start_layout, changed_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))

# Each layer flattened and merged in deep mode, so that a via's pad that
# falls inside an existing shape does not count as a change of its layer
store = db.DeepShapeStore()
store.threads = args.threads
rows = []
for key in sorted(keys):
    regions = []
    for layout, top in ((start_layout, start_top), (changed_layout, changed_top)):
        index = layout.find_layer(key[0], key[1])
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * start_layout.dbu * start_layout.dbu
    name = LAYER_NAMES.get(key, f"{key[0]}/{key[1]}")
    rows.append((name, key, regions[0].count(), regions[1].count(), area))

failed = [row for row in rows if row[4] > 0 and row[0] not in CHANGE_LAYERS]
with open(args.out, "w") as report:
    report.write(f"Mask comparison of {args.changed} against {args.start}, top {args.top}\n")
    report.write(f"{'layer':<12} {'gds':>8} {'start shapes':>14} {'changed shapes':>15} {'XOR area um2':>14}  verdict\n")
    for name, key, start_count, changed_count, area in rows:
        if area == 0:
            verdict = "same"
        elif name in CHANGE_LAYERS:
            verdict = "changed"
        else:
            verdict = "FAIL, not a metal or via layer of the change"
        report.write(f"{name:<12} {key[0]:>4}/{key[1]:<3} {start_count:>14} {changed_count:>15} {area:>14.3f}  {verdict}\n")
    changed = [row[0] for row in rows if row[4] > 0]
    report.write(f"changed layers: {' '.join(changed) if changed else 'none'}\n")
    report.write("gds_layer_diff: " + ("FAIL\n" if failed else "PASS, no base layer differs\n"))

print(open(args.out).read(), end="")
sys.exit(1 if failed else 0)
