#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_floorplan.py  placed design against the floorplan targets
# ---------------------------------------------------------------
import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
PASS_THROUGH = re.compile(r"__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|clkinvlp|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
ALLOWED_ORIENTS = {"N": "R0", "FS": "MX"}


# ---------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------
def read_settings(path):
    for name, default in (("NETLIST", ""), ("FLOW_SDC", ""), ("PNR_DIR", "build/pnr"), ("KIT_DIR", "build/kit")):
        os.environ.setdefault(name, default)
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return str(tcl.getvar(name))

    def values(name):
        return [str(item) for item in tcl.splitlist(tcl.getvar(name))]

    return value, values


class Macro:
    def __init__(self, name):
        self.name = name
        self.lef_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_rects = defaultdict(list)


def read_lef(path, macros, sites):
    macro = None
    pin = None
    in_port = False
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SITE" and macro is None:
                site = words[1]
            elif site is not None and keyword == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and keyword == "END":
                site = None
            elif keyword == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
            elif keyword == "CLASS" and pin is None:
                macro.lef_class = words[1]
            elif keyword == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif keyword == "PIN":
                pin = words[1]
                macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin is not None and keyword == "DIRECTION":
                macro.pins[pin]["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                macro.pins[pin]["use"] = words[1]
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif pin is not None and in_port and keyword == "RECT":
                macro.pin_rects[pin].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                in_port = False
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [statement.split() for statement in re.split(r";\s*\n", body) if statement.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((site, int(x), int(y), int(count) * int(step)))
        self.scanchains = bool(re.search(r"^SCANCHAINS \d+", text, re.M))

        self.components = {}
        for words in def_statements(text, "COMPONENTS"):
            name, master = words[1], words[2]
            status, location, orient = None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
            self.components[name] = {"master": master, "status": status, "location": location, "orient": orient}

        self.pins = {}
        for words in def_statements(text, "PINS"):
            name = words[1]
            pin = {"net": None, "special": "SPECIAL" in words, "layers": [], "location": None, "direction": None}
            for index, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            self.pins[name] = pin

        self.blockages = []
        for words in def_statements(text, "BLOCKAGES"):
            if words[1] == "PLACEMENT" and "RECT" in words:
                index = words.index("RECT")
                self.blockages.append([int(words[index + position]) for position in (2, 3, 6, 7)])

        self.nets = {}
        self.signal_layers = set()
        for words in def_statements(text, "NETS"):
            name = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = members
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                    self.signal_layers.add(words[position + 1])

    def um(self, value):
        return value / self.dbu


# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------
class Checker:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL {message}")

    def note(self, message):
        print(f"  {message}")


def area_um2(macro):
    return macro.width * macro.height


def core_box(design):
    xs = [row[1] for row in design.rows] + [row[1] + row[3] for row in design.rows]
    ys = [row[2] for row in design.rows] + [row[2] + design.row_height for row in design.rows]
    return min(xs), min(ys), max(xs), max(ys)


def instance_box(design, macros, name):
    component = design.components[name]
    macro = macros[component["master"]]
    width = round(macro.width * design.dbu)
    height = round(macro.height * design.dbu)
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def check_utilization(design, macros, netlist, value, checker):
    print("Utilization")
    core = core_box(design)
    core_area = design.um(core[2] - core[0]) * design.um(core[3] - core[1])

    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    with open(netlist) as source:
        for match in re.finditer(r"^\s*(sky130_\w+)\s+\S+\s*\(", source.read(), re.M):
            master = macros.get(match.group(1))
            if master is None:
                missing.add(match.group(1))
            elif master.lef_class == "BLOCK":
                macro_area += area_um2(master)
            else:
                cell_area += area_um2(master)
    if missing:
        checker.fail(f"netlist cells without LEF: {sorted(missing)[:5]}")
    target = float(value("target_utilization"))
    start = (cell_area + macro_area) / core_area
    checker.note(f"core {design.um(core[2] - core[0]):.2f} x {design.um(core[3] - core[1]):.2f} um, "
                 f"netlist cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    checker.note(f"starting utilization {100 * start:.1f}% (target {100 * target:.0f}%)")
    spare_form = re.compile(rf"^{value('spare_prefix')}_\d+_")
    spare_area = sum(area_um2(macros[component["master"]]) for name, component in design.components.items()
                     if spare_form.match(name))
    checker.note(f"starting utilization with {spare_area:.0f} um2 of spare groups "
                 f"{100 * (cell_area + macro_area + spare_area) / core_area:.1f}%")
    if abs(start - target) > 0.02:
        checker.fail(f"starting utilization {100 * start:.1f}% is more than 2 points from {100 * target:.0f}%")

    # Filler cells of a routed layout only close the rows, so they are left out
    placed = sum(area_um2(macros[component["master"]]) for component in design.components.values()
                 if "__fill_" not in component["master"])
    limit = float(value("placed_utilization_max"))
    checker.note(f"placed utilization {100 * placed / core_area:.1f}% (cells, taps and macros; at most {100 * limit:.0f}%)")
    if placed / core_area > limit:
        checker.fail(f"placed utilization {100 * placed / core_area:.1f}% is over {100 * limit:.0f}%")


def check_outline(design, value, checker):
    print("Outline")
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    ratio = float(value("aspect_ratio"))
    tolerance = float(value("aspect_tolerance"))
    limit = float(value("die_area_max"))
    checker.note(f"die {width:.2f} x {height:.2f} um, {width * height:.0f} um2 (at most {limit:.0f}), "
                 f"aspect ratio {width / height:.4f}")
    if abs(width / height / ratio - 1.0) > tolerance:
        checker.fail(f"outline {width:.2f} x {height:.2f} um is {width / height:.4f}:1, off {ratio:.1f}:1")
    if width * height > limit:
        checker.fail(f"die area {width * height:.0f} um2 is over {limit:.0f} um2")


def pin_edges(macro, orient):
    # Edges of the placed macro that carry signal pins
    edges = set()
    for pin, rects in macro.pin_rects.items():
        if macro.pins[pin]["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in rects:
            if x1 <= 0.5:
                edges.add("W")
            if x2 >= macro.width - 0.5:
                edges.add("E")
            if y1 <= 0.5:
                edges.add("S")
            if y2 >= macro.height - 0.5:
                edges.add("N")
    flip = {"N": {}, "FS": {"N": "S", "S": "N"}, "FN": {"E": "W", "W": "E"},
            "S": {"N": "S", "S": "N", "E": "W", "W": "E"}}.get(orient, {})
    return {flip.get(edge, edge) for edge in edges}


def check_macros(design, macros, value, checker):
    print("Macros")
    names = [name for name, component in design.components.items() if macros[component["master"]].lef_class == "BLOCK"]
    if len(names) != 6:
        checker.fail(f"{len(names)} macros, expected 6")
    core = core_box(design)
    site_width = design.site_width
    pitch = round(float(value("macro_grid_pitch")) * design.dbu)
    offset = round(float(value("macro_grid_offset")) * design.dbu)
    boxes = {}
    for name in sorted(names):
        component = design.components[name]
        box = instance_box(design, macros, name)
        boxes[name] = box
        orient = component["orient"]
        checker.note(f"{name:40s} {ALLOWED_ORIENTS.get(orient, orient):3s} at "
                     f"({design.um(box[0]):.3f}, {design.um(box[1]):.3f})")
        if orient not in ALLOWED_ORIENTS:
            checker.fail(f"{name} is placed {orient}: only R0 and MX keep the supply bars upright")
        if component["status"] != "FIXED":
            checker.fail(f"{name} is {component['status']}, not FIXED")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            checker.fail(f"{name} lies outside the core")
        if (box[0] - core[0]) % site_width:
            checker.fail(f"{name} is off the site grid")
        if (box[3] - offset) % pitch:
            checker.fail(f"{name} has its top edge off the {value('macro_grid_pitch')} um grid "
                         f"plus {value('macro_grid_offset')} um")
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_channels(design, macros, boxes, value, checker):
    print("Channels and keep-outs")
    minimum = float(value("min_channel"))
    halo = round(float(value("macro_halo")) * design.dbu)
    core = core_box(design)
    names = sorted(boxes)
    edges = {name: pin_edges(macros[design.components[name]["master"]], design.components[name]["orient"])
             for name in names}

    for first in names:
        a = boxes[first]
        for second in names:
            if first >= second:
                continue
            b = boxes[second]
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            if overlap_x > 0 and overlap_y > 0:
                checker.fail(f"{first} overlaps {second}")
                continue
            if overlap_y > 0:
                left, right = (first, second) if a[0] < b[0] else (second, first)
                gap = boxes[right][0] - boxes[left][2]
                facing = "E" in edges[left] or "W" in edges[right]
                channel = (boxes[left][2], max(a[1], b[1]), boxes[right][0], min(a[3], b[3]))
            elif overlap_x > 0:
                low, high = (first, second) if a[1] < b[1] else (second, first)
                gap = boxes[high][1] - boxes[low][3]
                facing = "N" in edges[low] or "S" in edges[high]
                channel = (max(a[0], b[0]), boxes[low][3], min(a[2], b[2]), boxes[high][1])
            else:
                continue
            if any(overlaps(boxes[other], channel) for other in names if other not in (first, second)):
                continue
            if facing:
                checker.note(f"{design.um(gap):7.1f} um between {first} and {second}, pins facing")
                if design.um(gap) < minimum:
                    checker.fail(f"channel of {design.um(gap):.1f} um between {first} and {second}, "
                                 f"under {minimum:.0f} um")

    for name in names:
        box = boxes[name]
        for edge, gap in (("W", box[0] - core[0]), ("E", core[2] - box[2]),
                          ("S", box[1] - core[1]), ("N", core[3] - box[3])):
            if edge in edges[name] and design.um(gap) < minimum:
                checker.fail(f"{name} has pins {design.um(gap):.1f} um from the core's {edge} edge")

    # Rows and logic cells keep out of each macro's halo
    row_height = design.row_height
    for name in names:
        x1, y1, x2, y2 = boxes[name]
        x1, y1, x2, y2 = x1 - halo, y1 - halo, x2 + halo, y2 + halo
        for _, row_x, row_y, row_width in design.rows:
            if row_x < x2 and row_x + row_width > x1 and row_y < y2 and row_y + row_height > y1:
                checker.fail(f"a row at y {design.um(row_y):.2f} enters the halo of {name}")
                break
        for cell, component in design.components.items():
            master = macros[component["master"]]
            if master.lef_class == "BLOCK" or component["location"] is None:
                continue
            cx, cy = component["location"]
            if cx < x2 and cx + master.width * design.dbu > x1 and cy < y2 and cy + master.height * design.dbu > y1:
                checker.fail(f"{cell} lies in the halo of {name}")
                break
    checker.note(f"{len(design.blockages)} placement blockages over channels")


def check_pins(design, value, values, checker):
    print("Pins")
    sides = {"W": values("pins_west"), "E": values("pins_east"), "S": values("pins_south")}
    layers = {"W": value("pin_hor_layer"), "E": value("pin_hor_layer"), "S": value("pin_ver_layer")}
    x1, y1, x2, y2 = design.die
    count = defaultdict(int)
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatch(base, p) for p in patterns)]
        if len(expected) != 1:
            checker.fail(f"pin {name} matches {len(expected)} sides in the settings")
            continue
        if pin["location"] is None:
            checker.fail(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        margin = design.dbu
        side = ("W" if x - x1 <= margin else "E" if x2 - x <= margin else
                "S" if y - y1 <= margin else "N" if y2 - y <= margin else "inside")
        count[side] += 1
        if side != expected[0]:
            checker.fail(f"pin {name} is on side {side}, expected {expected[0]}")
        if pin["layers"] != [layers[expected[0]]]:
            checker.fail(f"pin {name} is on {pin['layers']}, expected {layers[expected[0]]}")
    checker.note("pins per side: " + ", ".join(f"{side} {count[side]}" for side in sorted(count)))

    clock = design.pins.get("clk_core")
    target = design.dbu * float(value("clk_core_x")) + core_box(design)[0]
    if clock is None or clock["location"] is None:
        checker.fail("clk_core has no placed pin")
    else:
        offset = design.um(clock["location"][0] - target)
        checker.note(f"clk_core at core x {design.um(clock['location'][0] - core_box(design)[0]):.1f} um")
        if abs(offset) > 25.0:
            checker.fail(f"clk_core lies {offset:.1f} um from the gap between the lane columns")


def build_connectivity(design):
    pin_net = {}
    for net, members in design.nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    return pin_net


def direction(design, macros, component, pin):
    if component == "PIN":
        return "PORT"
    return macros[design.components[component]["master"]].pins.get(pin, {}).get("direction", "INPUT")


def driver(design, macros, net):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins[pin]["direction"] == "INPUT":
                return component, pin
        elif direction(design, macros, component, pin) == "OUTPUT":
            return component, pin
    return None


def trace_back(design, macros, pin_net, component, pin):
    # From an input pin back through buffers and clock gates to a port
    net = pin_net.get((component, pin))
    for _ in range(200):
        if net is None:
            return None
        source = driver(design, macros, net)
        if source is None:
            return None
        if source[0] == "PIN":
            return source[1]
        master = design.components[source[0]]["master"]
        if CLOCK_GATE.search(master):
            net = pin_net.get((source[0], "CLK"))
        elif PASS_THROUGH.search(master):
            inputs = [p for p, d in macros[master].pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            net = pin_net.get((source[0], inputs[0]))
        else:
            return None
    return None


def loads_through_buffers(design, macros, pin_net, net, seen=None):
    # Input pins reached from a net, through buffers and inverters
    seen = seen or set()
    if net in seen:
        return []
    seen.add(net)
    loads = []
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins[pin]["direction"] == "OUTPUT":
                loads.append(("PIN", pin))
            continue
        if direction(design, macros, component, pin) != "INPUT":
            continue
        master = design.components[component]["master"]
        if PASS_THROUGH.search(master):
            outputs = [p for p, d in macros[master].pins.items() if d["direction"] == "OUTPUT"]
            following = pin_net.get((component, outputs[0]))
            if following:
                loads.extend(loads_through_buffers(design, macros, pin_net, following, seen))
        else:
            loads.append((component, pin))
    return loads


def check_scan(design, macros, value, checker):
    print("Scan chains")
    chain_count = int(value("scan_chain_count"))
    core_chains = int(value("core_chain_count"))
    first_stage = re.compile(value("sync_first_stage"))
    pin_net = build_connectivity(design)
    spare_form = re.compile(rf"^{value('spare_prefix')}_\d+_")
    all_flops = {name for name, component in design.components.items() if SCAN_FLOP.search(component["master"])}
    spares = {name for name in all_flops if spare_form.match(name)}
    flops = all_flops - spares
    plain = [name for name, component in design.components.items() if PLAIN_FLOP.search(component["master"])]
    if plain:
        checker.fail(f"{len(plain)} flip-flops have no scan, such as {plain[0]}")
    if design.scanchains:
        checker.note("the DEF has a SCANCHAINS section; the chains are traced through the nets all the same")

    expected_clock = ["clk_core"] * core_chains + ["clk_fe", "clk_reg"]
    chained = set()
    for chain in range(chain_count):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in design.pins or design.pins[scan_in]["net"] is None:
            checker.fail(f"{scan_in} has no net")
            continue
        net = design.pins[scan_in]["net"]
        order = []
        ended = False
        while True:
            loads = loads_through_buffers(design, macros, pin_net, net)
            following = [component for component, pin in loads if pin == "SCD" and component in flops]
            ports = [pin for component, pin in loads if component == "PIN"]
            if scan_out in ports and not following:
                ended = True
                break
            if len(following) != 1:
                checker.fail(f"chain {chain} forks or stops after {len(order)} flops "
                             f"({len(following)} scan inputs on net {net})")
                break
            flop = following[0]
            if flop in chained or flop in order:
                checker.fail(f"chain {chain} reaches {flop} a second time")
                break
            order.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                checker.fail(f"{flop} has no Q net")
                break
        if not ended:
            continue
        chained.update(order)
        clocks = defaultdict(int)
        for flop in order:
            clocks[trace_back(design, macros, pin_net, flop, "CLK")] += 1
        wrong = {clock: count for clock, count in clocks.items() if clock != expected_clock[chain]}
        checker.note(f"chain {chain}: {len(order):5d} flops on {expected_clock[chain]}, last {order[-1] if order else '-'}")
        if wrong:
            checker.fail(f"chain {chain} holds flops of other clocks: {dict(wrong)}")
        if not order:
            checker.fail(f"chain {chain} is empty")
        elif first_stage.search(order[-1]):
            checker.fail(f"chain {chain} ends on the synchroniser first stage {order[-1]}")

    missing = flops - chained
    if missing:
        checker.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    enables = defaultdict(int)
    for flop in flops:
        enables[trace_back(design, macros, pin_net, flop, "SCE")] += 1
    if set(enables) != {"scan_en"}:
        checker.fail(f"scan enables not driven from scan_en: {dict((k, v) for k, v in enables.items() if k != 'scan_en')}")
    checker.note(f"{len(chained)} of {len(flops)} scan flops on {chain_count} chains")

    # Spare flops stay off the chains, with scan enable and scan data tied low
    on_chain = spares & chained
    if on_chain:
        checker.fail(f"{len(on_chain)} spare flops are on a chain, such as {sorted(on_chain)[0]}")
    untied = []
    for flop in sorted(spares):
        for pin in ("SCE", "SCD"):
            source = driver(design, macros, pin_net.get((flop, pin)))
            if source is None or source[1] != "LO" or "conb" not in design.components[source[0]]["master"]:
                untied.append(f"{flop}/{pin}")
    if untied:
        checker.fail(f"{len(untied)} spare scan pins are not tied low, such as {untied[0]}")
    checker.note(f"{len(spares)} spare scan flops off the chains, SCE and SCD tied low")


def check_layers(design, value, checker):
    print("Routing layers")
    low, high = value("min_routing_layer"), value("max_routing_layer")
    checker.note(f"signal layers {low} to {high}")
    if (low, high) != ("met1", "met4"):
        checker.fail(f"signal routing runs on {low} to {high}, not met1 to met4")
    above = {layer for layer in design.signal_layers if layer == "met5"}
    if above:
        checker.fail("signal wires on met5, which carries only the grid")


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    value, values = read_settings(args.settings)
    macros = {}
    sites = {}
    for lef in [value("tech_lef"), value("cell_lef")] + values("sram_lefs"):
        read_lef(lef, macros, sites)
    design = Design(args.def_file)
    site = sites[value("site_name")]
    design.site_width = round(site[0] * design.dbu)
    design.row_height = round(site[1] * design.dbu)
    unknown = {component["master"] for component in design.components.values()} - set(macros)
    checker = Checker()
    if unknown:
        checker.fail(f"components of masters without LEF: {sorted(unknown)[:5]}")
        return report(checker)

    check_outline(design, value, checker)
    check_utilization(design, macros, args.netlist, value, checker)
    boxes = check_macros(design, macros, value, checker)
    check_channels(design, macros, boxes, value, checker)
    check_pins(design, value, values, checker)
    check_scan(design, macros, value, checker)
    check_layers(design, value, checker)
    return report(checker)


def report(checker):
    if checker.failures:
        print(f"check_floorplan: FAIL ({len(checker.failures)} faults)")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
