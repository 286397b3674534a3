#!/usr/bin/env python3
# ---------------------------------------------------------------
# gds.py  final DEF merged with the cell and SRAM layouts
# ---------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def load_options(technology, lef_files, macro_layouts):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology's LEF list counts from the DEF's folder; absolute
    # paths keep the vias whatever folder the DEF is in.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.macro_layouts = macro_layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def copy_pins(layout, top):
    # The top's pins come on datatype 16 only; the same shapes on the
    # drawing datatype let an abutting wire and the checks reach them.
    copied = 0
    for number in METAL_LAYERS.values():
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description="Merge the final DEF with the cell and SRAM GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--top", default="pdsch_jd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macro_layouts = []
    available = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        macro_layouts.append(library)
        available.update(cell.name for cell in library.each_cell())

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.tech, args.lef, macro_layouts))

    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gave {len(tops)} top cells")
    top = tops[0]
    top.name = args.top

    # Every placed master must come from a GDS, not from its LEF outline
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in masters if name not in available and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

    copied = copy_pins(layout, top)
    if copied == 0:
        sys.exit("gds: the top has no pin shapes")

    # No timestamps, so the same layout gives the same file and checksum
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: {args.out}, top {args.top}, {len(masters)} masters, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
