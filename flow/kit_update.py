#!/usr/bin/env python3
# ---------------------------------------------------------------
# kit_update.py  updated kit copy, banned cells and met1-met3 capacitance
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("kit_update: the klayout Python module is needed (run with $PYTHON_EXE)")

LIBRARY         = "sky130_fd_sc_hd"
BANNED_CELLS    = [LIBRARY + "__" + name for name in (
    "dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1",
    "dlymetal6s2s_1", "dlymetal6s4s_1", "dlymetal6s6s_1",
    "mux2i_1", "mux4_1")]
SCALED_LAYERS   = ["met1", "met2", "met3"]
FACTOR          = Decimal("1.15")
LIBERTY_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RCX_CORNERS     = ["min", "nom", "max"]
COPY_ENTRIES    = {"lib", "lef", "gds", "cdl", "spice", "verilog", "rcx", "setRC.tcl", "kit_update.json"}
NUMBER          = re.compile(r"^([+-]?(?:\d+\.?\d*|\.\d+))([eE][+-]?\d+)?$")


class KitError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise KitError(f"missing input {path}")
    # latin-1 with newline="" writes every byte back unchanged
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.write(text)


def scale(number, where):
    # The mantissa is multiplied in decimal and the exponent kept, so the
    # written figure is exactly 1.15 times the kit's.
    match = NUMBER.match(number)
    if not match:
        raise KitError(f"{where}: expected a number, found {number!r}")
    source = Decimal(match.group(1))
    mantissa = source * FACTOR
    exponent = match.group(2) or ""

    # normalised form, such as 9.52417e-06 to 1.09527955e-05
    if exponent and 1 <= abs(source) < 10 <= abs(mantissa):
        mantissa = mantissa.scaleb(-1)
        power = int(exponent[1:]) + 1
        digits = len(exponent[1:].lstrip("+-"))
        sign = "-" if power < 0 else ("+" if exponent[1] == "+" else "")
        exponent = exponent[0] + sign + str(abs(power)).zfill(digits)

    text = format(mantissa, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return text + exponent


def check_absent(text, view):
    for name in BANNED_CELLS:
        if re.search(r"\b" + re.escape(name) + r"\b", text):
            raise KitError(f"{view}: {name} is still named after removal")


# ---------------------------------------------------------------
# Cell views
# ---------------------------------------------------------------
def remove_liberty_cells(text, view):
    group = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*$')
    lines = text.splitlines(keepends=True)
    kept = []
    removed = []
    index = 0
    while index < len(lines):
        match = group.match(lines[index])
        if not (match and match.group(1) in BANNED_CELLS):
            kept.append(lines[index])
            index += 1
            continue

        # end of the group
        depth = 0
        end = index
        while True:
            if end == len(lines):
                raise KitError(f"{view}: cell group {match.group(1)} has no closing brace")
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1

        # blank lines around it
        while kept and not kept[-1].strip():
            kept.pop()
        kept.append("\n")
        removed.append(match.group(1))
        index = end + 1
        while index < len(lines) and not lines[index].strip():
            index += 1

    return "".join(kept), removed


def remove_sections(text, marker, start, view):
    # The kit's LEF, netlists and models are files of one cell each joined
    # together, every one closed by an EOF marker line. A section runs to its
    # marker and is kept or dropped whole, with its licence header.
    sections = [[]]
    for line in text.splitlines(keepends=True):
        sections[-1].append(line)
        if marker.match(line):
            sections.append([])

    kept = []
    removed = []
    first_line = 1
    for number, section in enumerate(sections):
        names = {match.group(1) for match in map(start.match, section) if match}
        last = number == len(sections) - 1
        if len(names) > 1 or (len(names) == 0 and not last) or (len(names) == 1 and last):
            raise KitError(f"{view}: lines {first_line} to {first_line + len(section) - 1} "
                           f"hold cells {sorted(names)}, expected one before each EOF marker")
        first_line += len(section)
        if names & set(BANNED_CELLS):
            removed.extend(names)
        else:
            kept.extend(section)
    return "".join(kept), removed


def update_gds(source, target):
    layout = kdb.Layout()
    layout.read(str(source))

    # banned cells, placed nowhere
    for name in BANNED_CELLS:
        cell = layout.cell(name)
        if cell is None:
            raise KitError(f"{source}: no cell {name}")
        parents = [layout.cell(index).name for index in cell.each_parent_cell()]
        if parents:
            raise KitError(f"{source}: {name} is placed in {', '.join(parents)}")
    for name in BANNED_CELLS:
        layout.delete_cell(layout.cell(name).cell_index())

    # GDS under the kit's library name
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    meta = {item.name: item.value for item in layout.each_meta_info()}
    if "libname" in meta:
        options.gds2_libname = meta["libname"]
    target.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(target), options)

    # read back
    written = kdb.Layout()
    written.read(str(target))
    names = {cell.name for cell in written.each_cell()}
    if names & set(BANNED_CELLS):
        raise KitError(f"{target}: banned cells {sorted(names & set(BANNED_CELLS))} remain")
    expected = {cell.name for cell in layout.each_cell()}
    if names != expected:
        raise KitError(f"{target}: {len(names)} cells written, {len(expected)} expected")
    for cell in written.each_cell():
        for instance in cell.each_inst():
            if instance.cell.name not in names or instance.cell.is_ghost_cell():
                raise KitError(f"{target}: {cell.name} places a missing cell {instance.cell.name}")
    return list(BANNED_CELLS)


# ---------------------------------------------------------------
# Wire capacitance
# ---------------------------------------------------------------
def update_set_rc(text, view):
    layer_rc = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+)(\S+)(\s+-resistance\s+\S+\s*)$")
    lines = text.splitlines(keepends=True)
    scaled = {}
    for number, line in enumerate(lines):
        if not re.match(r"^\s*set_layer_rc\s+-layer\b", line):
            continue
        match = layer_rc.match(line)
        if not match:
            raise KitError(f"{view} line {number + 1}: unparsed layer RC: {line.strip()}")
        layer = match.group(2)
        where = f"{view} line {number + 1}"
        if layer in SCALED_LAYERS:
            if layer in scaled:
                raise KitError(f"{where}: second RC line for {layer}")
            lines[number] = match.group(1) + scale(match.group(3), where) + match.group(4)
            scaled[layer] = 1
        elif not NUMBER.match(match.group(3)):
            raise KitError(f"{where}: expected a number, found {match.group(3)!r}")

    missing = [layer for layer in SCALED_LAYERS if layer not in scaled]
    if missing:
        raise KitError(f"{view}: no layer RC for {', '.join(missing)}")
    return "".join(lines), scaled


def update_tech_lef(text, view):
    layer_start = re.compile(r"^\s*LAYER\s+(\S+)\s*$")
    capacitance = re.compile(r"^(\s*(EDGECAPACITANCE|CAPACITANCE\s+CPERSQDIST)\s+)(\S+)(\s*;.*)$", re.DOTALL)
    lines = text.splitlines(keepends=True)
    routing = []
    scaled = {layer: {"EDGECAPACITANCE": 0, "CPERSQDIST": 0} for layer in SCALED_LAYERS}
    layer = None
    layer_type = None
    for number, line in enumerate(lines):
        where = f"{view} line {number + 1}"
        match = layer_start.match(line)
        if match and layer is None:
            layer = match.group(1)
            layer_type = None
            continue
        if layer is None:
            continue
        if re.match(r"^\s*END\s+" + re.escape(layer) + r"\s*$", line):
            layer = None
            continue

        # routing layers and widths
        match = re.match(r"^\s*TYPE\s+(\w+)\s*;", line)
        if match:
            layer_type = match.group(1)
            if layer_type == "ROUTING":
                routing.append([layer, None])
        match = re.match(r"^\s*WIDTH\s+(\S+)\s*;", line)
        if match and layer_type == "ROUTING" and routing[-1][1] is None:
            routing[-1][1] = Decimal(match.group(1))

        # met1 to met3 capacitance
        if layer in SCALED_LAYERS and re.match(r"^\s*(EDGE)?CAPACITANCE\b", line):
            match = capacitance.match(line)
            if not match:
                raise KitError(f"{where}: unparsed capacitance: {line.strip()}")
            lines[number] = match.group(1) + scale(match.group(3), where) + match.group(4)
            scaled[layer][match.group(2).split()[-1]] += 1

    for name, counts in scaled.items():
        for kind, count in counts.items():
            if count != 1:
                raise KitError(f"{view}: LAYER {name} has {count} {kind} figures, expected one")
    if any(width is None for _, width in routing):
        raise KitError(f"{view}: a routing layer has no WIDTH")
    return "".join(lines), {name: sum(counts.values()) for name, counts in scaled.items()}, routing


def update_rcx(text, routing, view):
    # OpenRCX numbers the routing layers from the bottom, li1 being Metal 1.
    # The order is taken from the tech LEF and checked against the widths
    # that each Metal table gives.
    metals = {index + 1: name for index, (name, _) in enumerate(routing)}
    scaled_metals = {index for index, name in metals.items() if name in SCALED_LAYERS}
    if len(scaled_metals) != len(SCALED_LAYERS):
        raise KitError(f"{view}: tech LEF lacks routing layers {SCALED_LAYERS}")

    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: \d+)?(?: UNDER \d+)?$")
    plain = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|DensityRate [\d\s.]+|DensityModel \d+|END DensityModel \d+|END DIST)?$")
    lines = text.splitlines(keepends=True)
    layer_count = None
    widths = {}
    metal = None
    table = None
    rows_left = 0
    scaled = {name: 0 for name in SCALED_LAYERS}
    for number, line in enumerate(lines):
        where = f"{view} line {number + 1}"
        stripped = line.strip()
        # DIST rows
        if rows_left:
            tokens = re.findall(r"\s+|\S+", line.rstrip("\r\n"))
            fields = [index for index, token in enumerate(tokens) if not token.isspace()]
            if len(fields) != 4 or not all(NUMBER.match(tokens[index]) for index in fields):
                raise KitError(f"{where}: expected four numbers, found {stripped!r}")
            if metal in scaled_metals and table != "RESOVER":
                for index in fields[1:3]:
                    tokens[index] = scale(tokens[index], where)
                lines[number] = "".join(tokens) + line[len(line.rstrip("\r\n")):]
                scaled[metals[metal]] += 2
            rows_left -= 1
            continue

        # headers and widths
        match = header.match(stripped)
        if match:
            metal = int(match.group(1))
            table = match.group(2)
            continue
        match = re.match(r"^LayerCount (\d+)$", stripped)
        if match:
            layer_count = int(match.group(1))
            continue
        match = re.match(r"^WIDTH Table (\d+) entries:(.*)$", stripped)
        if match and metal is not None:
            entries = match.group(2).split()
            if len(entries) != int(match.group(1)):
                raise KitError(f"{where}: width table of {match.group(1)} holds {entries}")
            widths.setdefault(metal, set()).update(Decimal(entry) for entry in entries)
            continue
        match = re.match(r"^DIST count (\d+) width (\S+)$", stripped)
        if match and metal is not None:
            widths.setdefault(metal, set()).add(Decimal(match.group(2)))
            rows_left = int(match.group(1))
            continue
        if not plain.match(stripped):
            raise KitError(f"{where}: unparsed line {stripped!r}")

    # layer order against the tech LEF
    if rows_left:
        raise KitError(f"{view}: file ends inside a DIST table")
    if layer_count != len(routing):
        raise KitError(f"{view}: LayerCount {layer_count}, tech LEF has {len(routing)} routing layers")
    for index, (name, width) in enumerate(routing, 1):
        if widths.get(index) != {width}:
            found = sorted(str(value) for value in widths.get(index, ()))
            raise KitError(f"{view}: Metal {index} has widths {found}, LEF layer {name} is {width} wide")
    for name, count in scaled.items():
        if count == 0:
            raise KitError(f"{view}: no capacitance found for {name}")
    return "".join(lines), scaled


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def prepare_folder(out, sources):
    resolved = out.resolve()
    for source in sources:
        if resolved == source or source in resolved.parents:
            raise KitError(f"{out} lies inside the installed kit {source}")
    if out.exists():
        # Only an earlier copy is emptied, never a folder that holds anything else.
        foreign = sorted(entry.name for entry in out.iterdir() if entry.name not in COPY_ENTRIES)
        if foreign:
            raise KitError(f"{out} holds {', '.join(foreign)}, which a kit copy does not")
        shutil.rmtree(out)
    out.mkdir(parents=True)


def main():
    parser = argparse.ArgumentParser(description="Write the updated copy of the process kit.")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    args = parser.parse_args()
    if not args.pdk_root or not args.flow_home:
        sys.exit("kit_update: PDK_ROOT and FLOW_HOME must be set (or --pdk-root and --flow-home given)")

    cells = Path(args.pdk_root) / "sky130A" / "libs.ref" / LIBRARY
    platform = Path(args.flow_home) / "platforms" / "sky130hd"
    rules = Path(args.pdk_root) / "sky130A" / "libs.tech" / "openlane"
    out = Path(args.out)
    outputs = []

    def record(output, source, removed=(), scaled=None):
        outputs.append({
            "output": output,
            "source": str(source),
            "cells_removed": sorted(removed),
            "layers_scaled": scaled or {},
        })
        if removed:
            change = f"{len(removed)} cells removed"
        elif scaled:
            change = "scaled " + ", ".join(f"{layer} ({count})" for layer, count in scaled.items())
        else:
            change = "copied"
        print(f"{output:40s} {change}")

    def check_removed(view, removed):
        missing = sorted(set(BANNED_CELLS) - set(removed))
        if missing:
            raise KitError(f"{view}: banned cells not found: {', '.join(missing)}")
        if len(removed) != len(BANNED_CELLS):
            raise KitError(f"{view}: a banned cell is defined more than once")

    try:
        prepare_folder(out, [cells.resolve(), platform.resolve(), rules.resolve()])

        # Liberty
        for corner in LIBERTY_CORNERS:
            name = f"{LIBRARY}__{corner}.lib"
            source = cells / "lib" / name
            text, removed = remove_liberty_cells(read_text(source), source)
            check_removed(source, removed)
            check_absent(text, source)
            write_text(out / "lib" / name, text)
            record(f"lib/{name}", source, removed)

        # cell LEF, netlists and Verilog models
        views = [
            ("lef/sky130_fd_sc_hd_merged.lef", platform / "lef" / "sky130_fd_sc_hd_merged.lef",
             r"^#-+EOF-+\s*$", r"^MACRO\s+(\S+)"),
            ("cdl/sky130_fd_sc_hd.cdl", cells / "cdl" / "sky130_fd_sc_hd.cdl",
             r"^\*+ EOF\s*$", r"^\.SUBCKT\s+(\S+)"),
            ("spice/sky130_fd_sc_hd.spice", cells / "spice" / "sky130_fd_sc_hd.spice",
             r"^\*+ EOF\s*$", r"^\.SUBCKT\s+(\S+)"),
            ("verilog/sky130_fd_sc_hd.v", cells / "verilog" / "sky130_fd_sc_hd.v",
             r"^//-+EOF-+\s*$", r"^\s*module\s+(\w+)"),
        ]
        for output, source, marker, start in views:
            text, removed = remove_sections(read_text(source), re.compile(marker),
                                            re.compile(start, re.IGNORECASE), source)
            check_removed(source, removed)
            check_absent(text, source)
            write_text(out / output, text)
            record(output, source, removed)

        # primitives, copied unchanged
        source = cells / "verilog" / "primitives.v"
        text = read_text(source)
        check_absent(text, source)
        write_text(out / "verilog" / "primitives.v", text)
        record("verilog/primitives.v", source)

        # GDS
        source = platform / "gds" / "sky130_fd_sc_hd.gds"
        if not source.is_file():
            raise KitError(f"missing input {source}")
        removed = update_gds(source, out / "gds" / "sky130_fd_sc_hd.gds")
        record("gds/sky130_fd_sc_hd.gds", source, removed)

        # placement RC
        source = platform / "setRC.tcl"
        text, scaled = update_set_rc(read_text(source), source)
        write_text(out / "setRC.tcl", text)
        record("setRC.tcl", source, scaled=scaled)

        # tech LEF
        source = platform / "lef" / "sky130_fd_sc_hd.tlef"
        text, scaled, routing = update_tech_lef(read_text(source), source)
        write_text(out / "lef" / "sky130_fd_sc_hd.tlef", text)
        record("lef/sky130_fd_sc_hd.tlef", source, scaled=scaled)

        # extraction rules
        for corner in RCX_CORNERS:
            name = f"rules.openrcx.sky130A.{corner}.calibre"
            source = rules / name
            text, scaled = update_rcx(read_text(source), routing, source)
            write_text(out / "rcx" / name, text)
            record(f"rcx/{name}", source, scaled=scaled)

    except (KitError, OSError, RuntimeError, ArithmeticError) as error:
        sys.exit(f"kit_update: {error}")

    # The manifest is written last, so that make sees only a whole copy.
    manifest = {
        "banned_cells": BANNED_CELLS,
        "scaled_layers": SCALED_LAYERS,
        "capacitance_factor": str(FACTOR),
        "outputs": outputs,
    }
    (out / "kit_update.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"kit_update: {len(outputs)} files in {out}")


if __name__ == "__main__":
    main()
