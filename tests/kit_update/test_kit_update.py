# ---------------------------------------------------------------
# test_kit_update.py  updated kit copy against the installed kit
# ---------------------------------------------------------------
import json
import os
import re
from pathlib import Path

import klayout.db as kdb
import pytest

ROOT      = Path(__file__).resolve().parents[2]
COPY      = ROOT / os.environ.get("KIT_UPDATE_DIR", "build/kit_update")
PDK_ROOT  = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELLS     = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
PLATFORM  = FLOW_HOME / "platforms" / "sky130hd"
RULES     = PDK_ROOT / "sky130A" / "libs.tech" / "openlane"

BANNED    = ["sky130_fd_sc_hd__" + name for name in (
    "dlygate4sd1_1", "dlygate4sd2_1", "dlygate4sd3_1",
    "dlymetal6s2s_1", "dlymetal6s4s_1", "dlymetal6s6s_1",
    "mux2i_1", "mux4_1")]
SCALED    = ["met1", "met2", "met3"]
FACTOR    = 1.15
TOLERANCE = 1e-6

NUMBER    = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


def read(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


# ---------------------------------------------------------------
# Cell entries
# ---------------------------------------------------------------
def liberty_cells(text):
    lines = text.splitlines(keepends=True)
    start = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    cells = {}
    index = 0
    while index < len(lines):
        match = start.match(lines[index])
        if not match:
            index += 1
            continue
        depth = 0
        end = index
        while True:
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
            end += 1
        cells[match.group(1)] = "".join(lines[index:end + 1])
        index = end + 1
    return cells


def lef_macros(text):
    pattern = re.compile(r"^MACRO (\S+)\s*\n.*?^END \1\s*$", re.MULTILINE | re.DOTALL)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def subcircuits(text):
    pattern = re.compile(r"^\.subckt\s+(\S+).*?^\.ends\b[^\n]*$", re.MULTILINE | re.DOTALL | re.IGNORECASE)
    return {match.group(1): match.group(0) for match in pattern.finditer(text)}


def verilog_modules(text):
    # The models define most cells four times, with and without power pins
    # and timing, so every definition of a name is compared.
    pattern = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.MULTILINE | re.DOTALL)
    modules = {}
    for match in pattern.finditer(text):
        modules.setdefault(match.group(1), []).append(match.group(0))
    return modules


def gds_cells(path):
    layout = kdb.Layout()
    layout.read(str(path))
    cells = {"(database unit)": [str(layout.dbu)]}
    for cell in layout.each_cell():
        dump = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            dump.extend(f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each())
        for instance in cell.each_inst():
            dump.append(f"instance {instance.cell.name} {instance.cplx_trans} "
                        f"{instance.na} {instance.nb} {instance.a} {instance.b}")
        cells[cell.name] = sorted(dump)
    return cells


def header_before(text, pattern):
    match = re.search(pattern, text, re.MULTILINE)
    assert match, f"no {pattern!r} found"
    return text[:match.start()]


CELL_VIEWS = {
    "liberty_ss":  ("lib/sky130_fd_sc_hd__ss_100C_1v60.lib", CELLS / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib",
                    liberty_cells, r"^\s*cell\s*\("),
    "liberty_tt":  ("lib/sky130_fd_sc_hd__tt_025C_1v80.lib", CELLS / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib",
                    liberty_cells, r"^\s*cell\s*\("),
    "liberty_ff":  ("lib/sky130_fd_sc_hd__ff_n40C_1v95.lib", CELLS / "lib" / "sky130_fd_sc_hd__ff_n40C_1v95.lib",
                    liberty_cells, r"^\s*cell\s*\("),
    "cell_lef":    ("lef/sky130_fd_sc_hd_merged.lef", PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef",
                    lef_macros, r"^MACRO "),
    "cdl":         ("cdl/sky130_fd_sc_hd.cdl", CELLS / "cdl" / "sky130_fd_sc_hd.cdl",
                    subcircuits, r"^\.SUBCKT "),
    "spice":       ("spice/sky130_fd_sc_hd.spice", CELLS / "spice" / "sky130_fd_sc_hd.spice",
                    subcircuits, r"^\.subckt "),
    "verilog":     ("verilog/sky130_fd_sc_hd.v", CELLS / "verilog" / "sky130_fd_sc_hd.v",
                    verilog_modules, r"^`ifndef "),
}


def entry_faults(installed, copied):
    faults = []
    absent = [name for name in BANNED if name not in installed]
    kept = [name for name in BANNED if name in copied]
    missing = sorted(set(installed) - set(BANNED) - set(copied))
    added = sorted(set(copied) - set(installed))
    changed = sorted(name for name in set(installed) & set(copied) - set(BANNED) if installed[name] != copied[name])
    for label, names in (("banned cells not in the installed kit", absent),
                         ("banned cells still in the copy", kept),
                         ("cells missing from the copy", missing),
                         ("cells not in the installed kit", added),
                         ("cells that differ", changed)):
        if names:
            faults.append(f"{len(names)} {label}: {', '.join(names[:8])}{' ...' if len(names) > 8 else ''}")
    return faults


@pytest.mark.parametrize("view", sorted(CELL_VIEWS))
def test_cell_entries(view):
    output, source, entries, first_entry = CELL_VIEWS[view]
    installed_text = read(source)
    copied_text = read(COPY / output)
    installed = entries(installed_text)
    copied = entries(copied_text)

    assert len(installed) > 400, f"{source}: only {len(installed)} cells parsed"
    faults = entry_faults(installed, copied)
    assert not faults, f"{output}: " + "; ".join(faults)
    assert header_before(copied_text, first_entry) == header_before(installed_text, first_entry), \
        f"{output}: the text before the first cell differs"


def test_gds_cells():
    installed = gds_cells(PLATFORM / "gds" / "sky130_fd_sc_hd.gds")
    copied = gds_cells(COPY / "gds" / "sky130_fd_sc_hd.gds")
    assert len(installed) > 400, f"only {len(installed)} GDS cells read"
    faults = entry_faults(installed, copied)
    assert not faults, "gds/sky130_fd_sc_hd.gds: " + "; ".join(faults)


def test_primitives_unchanged():
    assert read(COPY / "verilog" / "primitives.v") == read(CELLS / "verilog" / "primitives.v")


# ---------------------------------------------------------------
# Wire capacitance
# ---------------------------------------------------------------
def compare_figures(installed_text, copied_text, scaled_tokens, view):
    """Compare line by line. scaled_tokens(number, line) names the indexes
    of the installed line's words that must be 1.15 times larger."""
    installed_lines = installed_text.splitlines()
    copied_lines = copied_text.splitlines()
    assert len(copied_lines) == len(installed_lines), \
        f"{view}: {len(copied_lines)} lines, installed {len(installed_lines)}"

    faults = []
    scaled = 0
    for number, (before, after) in enumerate(zip(installed_lines, copied_lines)):
        indexes = scaled_tokens(number, before)
        if not indexes:
            if before != after:
                faults.append(f"line {number + 1} changed: {after.strip()!r}")
            continue

        words_before = re.findall(r"\S+|\s+", before)
        words_after = re.findall(r"\S+|\s+", after)
        words = [index for index, word in enumerate(words_before) if not word.isspace()]
        if len(words_after) != len(words_before):
            faults.append(f"line {number + 1} has other fields: {after.strip()!r}")
            continue
        for position, index in enumerate(words):
            if position not in indexes:
                if words_after[index] != words_before[index]:
                    faults.append(f"line {number + 1} field {position + 1} changed: {after.strip()!r}")
                continue
            assert NUMBER.match(words_before[index]), f"{view} line {number + 1}: unparsed {before!r}"
            if not NUMBER.match(words_after[index]):
                faults.append(f"line {number + 1} field {position + 1} not a number: {after.strip()!r}")
                continue
            value = float(words_before[index])
            target = value * FACTOR
            if abs(float(words_after[index]) - target) > TOLERANCE * abs(target):
                faults.append(f"line {number + 1} field {position + 1}: {words_after[index]}, "
                              f"expected 1.15 x {words_before[index]}")
            if value != 0:
                scaled += 1
        for index, word in enumerate(words_before):
            if word.isspace() and words_after[index] != word:
                faults.append(f"line {number + 1} spacing changed")

    assert not faults, f"{view}: {len(faults)} faults: " + "; ".join(faults[:6])
    return scaled


def test_set_rc():
    def tokens(number, line):
        match = re.match(r"^set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s", line)
        return {4} if match and match.group(1) in SCALED else set()

    text = read(PLATFORM / "setRC.tcl")
    for layer in SCALED:
        assert re.search(rf"^set_layer_rc -layer {layer} -capacitance ", text, re.MULTILINE), \
            f"setRC.tcl has no capacitance for {layer}"
    scaled = compare_figures(text, read(COPY / "setRC.tcl"), tokens, "setRC.tcl")
    assert scaled == len(SCALED)


def routing_widths(text):
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*TYPE ROUTING\s*;", match.group(2), re.MULTILINE):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.MULTILINE)
            widths[match.group(1)] = float(width.group(1))
    return widths


def test_tech_lef():
    layer = None

    def tokens(number, line):
        nonlocal layer
        match = re.match(r"^LAYER (\S+)\s*$", line)
        if match:
            layer = match.group(1)
        elif layer and re.match(rf"^END {layer}\s*$", line):
            layer = None
        elif layer in SCALED and re.match(r"^\s*EDGECAPACITANCE\s", line):
            return {1}
        elif layer in SCALED and re.match(r"^\s*CAPACITANCE\s+CPERSQDIST\s", line):
            return {2}
        return set()

    view = "lef/sky130_fd_sc_hd.tlef"
    scaled = compare_figures(read(PLATFORM / view), read(COPY / view), tokens, view)
    assert scaled == 2 * len(SCALED), f"{view}: {scaled} capacitance figures found, expected {2 * len(SCALED)}"


@pytest.mark.parametrize("corner", ["min", "nom", "max"])
def test_extraction_rules(corner):
    name = f"rules.openrcx.sky130A.{corner}.calibre"
    text = read(RULES / name)

    # Metal k of the rules is the k-th routing layer of the tech LEF
    lef = routing_widths(read(PLATFORM / "lef" / "sky130_fd_sc_hd.tlef"))
    assert list(lef) == ["li1", "met1", "met2", "met3", "met4", "met5"]
    assert re.search(r"^LayerCount 6$", text, re.MULTILINE)
    for index, layer in enumerate(lef, 1):
        widths = set(re.findall(rf"^Metal {index} \w+\nWIDTH Table 1 entries:\s+(\S+)", text, re.MULTILINE))
        assert {float(width) for width in widths} == {lef[layer]}, f"Metal {index} widths {widths}, {layer} {lef[layer]}"
    metals = {index for index, layer in enumerate(lef, 1) if layer in SCALED}

    state = {"metal": None, "table": None, "rows": 0}

    def tokens(number, line):
        if state["rows"]:
            state["rows"] -= 1
            scaled = state["metal"] in metals and state["table"] != "RESOVER"
            return {1, 2} if scaled else set()
        match = re.match(r"^Metal (\d+) (\w+)", line)
        if match:
            state["metal"] = int(match.group(1))
            state["table"] = match.group(2)
        match = re.match(r"^DIST count (\d+) width", line)
        if match:
            state["rows"] = int(match.group(1))
        return set()

    scaled = compare_figures(text, read(COPY / "rcx" / name), tokens, f"rcx/{name}")
    assert scaled > 0, f"rcx/{name}: no non-zero capacitance figure found"


# ---------------------------------------------------------------
# Folder and manifest
# ---------------------------------------------------------------
OUTPUTS = {
    **{output: source for output, source, _, _ in CELL_VIEWS.values()},
    "verilog/primitives.v": CELLS / "verilog" / "primitives.v",
    "gds/sky130_fd_sc_hd.gds": PLATFORM / "gds" / "sky130_fd_sc_hd.gds",
    "setRC.tcl": PLATFORM / "setRC.tcl",
    "lef/sky130_fd_sc_hd.tlef": PLATFORM / "lef" / "sky130_fd_sc_hd.tlef",
    **{f"rcx/rules.openrcx.sky130A.{corner}.calibre": RULES / f"rules.openrcx.sky130A.{corner}.calibre"
       for corner in ("min", "nom", "max")},
}


def test_folder_holds_only_the_views():
    files = {path.relative_to(COPY).as_posix() for path in COPY.rglob("*") if path.is_file()}
    assert files - {"kit_update.json"} == set(OUTPUTS)


def test_manifest():
    manifest = json.loads((COPY / "kit_update.json").read_text())
    entries = {entry["output"]: entry for entry in manifest["outputs"]}
    assert set(entries) == set(OUTPUTS)
    for output, entry in entries.items():
        assert Path(entry["source"]) == OUTPUTS[output], output
        if output.startswith(("lib/", "cdl/", "spice/", "gds/", "lef/sky130_fd_sc_hd_merged", "verilog/sky130")):
            assert entry["cells_removed"] == sorted(BANNED), output
        if output.startswith(("setRC", "rcx/", "lef/sky130_fd_sc_hd.tlef")):
            assert sorted(entry["layers_scaled"]) == SCALED, output
