#!/usr/bin/env python3
# ---------------------------------------------------------------
# fix_picture.py  picture of a metal-only change's patch wires
# ---------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture import PHYSICAL_ONLY, flow_lefs, read_def  # noqa: E402

# Drawn layers: layer number, colour, stipple
CELL = (1, 0xc8ccd2, 0)
BANK = (2, 0x3c6fb0, 0)
SPARE = (3, 0xe0b070, 0)
USED = (4, 0xd02020, 0)
WIRES = {"met1": (11, 0x2a9d8f, 0), "met2": (12, 0x8a4fbf, 0), "met3": (13, 0xe76f51, 0),
         "met4": (14, 0x264653, 0)}
GDS_LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start-gds", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--change", required=True)
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

for name, default in (("NETLIST", ""), ("FLOW_SDC", ""), ("PNR_DIR", "build/pnr"), ("KIT_DIR", "build/kit")):
    os.environ.setdefault(name, default)

used = set()
with open(args.change) as change:
    for line in change:
        words = line.split()
        if len(words) == 2 and words[0] == "spare":
            used.add(words[1])
if not used:
    sys.exit(f"fix_picture: {args.change} takes no spare")

placed = read_def(args.def_file, flow_lefs(args.settings))
window = db.Box(*(int(value / placed.dbu) for value in args.window))

picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell(placed.top_cell().name)
layers = {number: picture.layer(number, 0) for number, _, _ in (CELL, BANK, SPARE, USED, *WIRES.values())}

# Cells in the window
found = set()
for instance in placed.top_cell().each_inst():
    box = instance.bbox()
    if not box.overlaps(window) or PHYSICAL_ONLY.search(instance.cell.name):
        continue
    name = str(instance.property("name")).replace("\\", "")
    if name in used:
        layer, _ = USED[0], found.add(name)
    elif name.startswith("spare_"):
        layer = SPARE[0]
    elif name.startswith("u_regs."):
        layer = BANK[0]
    else:
        layer = CELL[0]
    top.shapes(layers[layer]).insert(box)
if found != used:
    sys.exit(f"fix_picture: spares not found in the window: {' '.join(sorted(used - found))}")

# Wires that differ from the start, by layer
gds = []
for path in (args.start_gds, args.gds):
    layout = db.Layout()
    layout.read(path)
    gds.append(layout)
for name, (number, datatype) in GDS_LAYERS.items():
    regions = []
    for layout in gds:
        index = layout.find_layer(number, datatype)
        scale = db.ICplxTrans(layout.dbu / placed.dbu)
        clip = db.Box(window.transformed(db.ICplxTrans(placed.dbu / layout.dbu)))
        region = db.Region(layout.top_cell().begin_shapes_rec_touching(index, clip)) & db.Region(clip)
        regions.append(region.transformed(scale))
    top.shapes(layers[WIRES[name][0]]).insert(regions[0] ^ regions[1])

# Drawing
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, colour, stipple in (CELL, BANK, SPARE, USED, *WIRES.values()):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = stipple
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(*args.window))
height = int(args.width * (args.window[3] - args.window[1]) / (args.window[2] - args.window[0]))
view.save_image(args.out, args.width, height)
print(f"wrote {args.out} ({args.width} x {height}), {len(used)} spares in use")
