#!/usr/bin/env python3
# ---------------------------------------------------------------
# picture.py  layout picture of a placed or routed DEF
# ---------------------------------------------------------------
import argparse
import os
import re
import sys
import tkinter

import klayout.db as db
import klayout.lay as lay

# Drawn layers of the picture: layer number, colour, stipple
DIE = (1, 0x202020, 1)
MACRO = (2, 0x7d8790, 0)
CELL = (3, 0x3c6fb0, 0)
BLOCKAGE = (4, 0xd0a040, 8)
PIN = (5, 0xd02020, 0)
SPARE = (6, 0xe08020, 0)

PHYSICAL_ONLY = re.compile(r"__(tap|decap|fill)")


def flow_lefs(settings):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{settings}}}")
    lefs = [tcl.getvar("tech_lef"), tcl.getvar("cell_lef")]
    lefs += tcl.splitlist(tcl.getvar("sram_lefs"))
    return [str(lef) for lef in lefs]


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def summary_layout(placed):
    # One box for each macro and each logic cell, so that the spread of the
    # logic shows; taps and end caps are left out.
    top = placed.top_cell()
    picture = db.Layout()
    picture.dbu = placed.dbu
    cell = picture.create_cell(top.name)
    layers = {}
    for number, _, _ in (DIE, MACRO, CELL, BLOCKAGE, PIN, SPARE):
        layers[number] = picture.layer(number, 0)

    cell.shapes(layers[DIE[0]]).insert(top.bbox())
    for instance in top.each_inst():
        master = instance.cell
        if PHYSICAL_ONLY.search(master.name) or master.name.startswith("VIA"):
            continue
        box = instance.bbox()
        if master.name.startswith("sky130_sram"):
            layer = MACRO[0]
        elif str(instance.property("name")).startswith("spare_"):
            layer = SPARE[0]
        else:
            layer = CELL[0]
        cell.shapes(layers[layer]).insert(box)

    for index in placed.layer_indexes():
        info = placed.get_info(index)
        if info.name == "PLACEMENT_BLK":
            cell.shapes(layers[BLOCKAGE[0]]).insert(top.shapes(index))
        elif info.name in ("met2.PIN", "met3.PIN"):
            for shape in top.shapes(index).each():
                cell.shapes(layers[PIN[0]]).insert(shape.bbox().enlarged(4000, 4000))
    return picture


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    for name, default in (("NETLIST", ""), ("FLOW_SDC", ""), ("PNR_DIR", "build/pnr"), ("KIT_DIR", "build/kit")):
        os.environ.setdefault(name, default)

    placed = read_def(args.def_file, flow_lefs(args.settings))
    picture = summary_layout(placed)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, colour, stipple in (DIE, MACRO, CELL, BLOCKAGE, PIN, SPARE):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = stipple
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = picture.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"wrote {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
