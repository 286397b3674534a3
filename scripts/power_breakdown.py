#!/usr/bin/env python3
# ---------------------------------------------------------------
# power_breakdown.py  sign-off power by group and clock gate
# ---------------------------------------------------------------
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
MACRO = re.compile(r"^sky130_sram_")
FLOP = re.compile(r"__(s?e?df|dl[xr])\w*_\d+$")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
BUFFER = re.compile(r"__(clk)?(buf|inv)_\d+$")
PHYSICAL = (("fill", re.compile(r"__fill")), ("tap", re.compile(r"__tap")),
            ("decap", re.compile(r"__decap")), ("diode", re.compile(r"__diode")))
DRIVE = re.compile(r"_(\d+)$")
COPY = re.compile(r"_copy\d+$")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
SUM_TOLERANCE = 0.005

# Gates enabled for less than this share of the clock set the clock-pin
# power of a disabled copy, because their output hardly ever switches.
RARE_SHARE = 0.001


class InputError(Exception):
    pass


# ---------------------------------------------------------------
# Readers
# ---------------------------------------------------------------

def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: not a number: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_activity(path):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            if not line.strip():
                continue
            # The settings end in the loop that applies them.
            if line.startswith("foreach"):
                break
            match = setting.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                rates[name] = float(match.group(2))
            except ValueError:
                raise InputError(f"{path}:{number}: not a toggle rate: {match.group(2)}")
    if not rates:
        raise InputError(f"{path}: no activity")
    return rates


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    header = re.match(r"\s*module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        raise InputError(f"{path}: no endmodule")
    body = body[:end]

    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)$")
    instance = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    cells = {}
    outputs = set()
    for statement in re.split(r";(?=\s)", body):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            if match.group(1) == "output":
                name = net_name(match.group(5))
                if match.group(2):
                    low, high = sorted((int(match.group(3)), int(match.group(4))))
                    outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                else:
                    outputs.add(name)
            continue
        match = instance.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, value in connection.findall(match.group(3)):
            if value.startswith("{"):
                pins[pin] = [net_name(item) for item in value[1:-1].split(",")]
            else:
                pins[pin] = net_name(value)
        rest = connection.sub("", match.group(3))
        if rest.replace(",", "").strip():
            raise InputError(f"{path}: unparsed connection of {match.group(2)}: {rest.strip()[:80]}")
        cells[net_name(match.group(2))] = (match.group(1), pins)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells, outputs


def read_report(path):
    with open(path) as report:
        data = json.load(report)
    try:
        check = data["checks"]["power"]
        figures = {name: item["value"] for name, item in check["figures"].items()}
        items = {item["name"]: item["text"] for item in check["items"]}
    except (KeyError, TypeError):
        raise InputError(f"{path}: no power check")
    for name in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise InputError(f"{path}: power check has no {name}")
    return figures, items


# ---------------------------------------------------------------
# Netlist views
# ---------------------------------------------------------------

def connections(cells):
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return driver, loads


def output_net(cells, name):
    pins = cells[name][1]
    return pins.get("X") or pins.get("Y") or pins.get("GCLK")


def output_nets(cells, name):
    return [net for pin, net in cells[name][1].items() if pin in OUTPUT_PINS and isinstance(net, str)]


def trace_clock(cells, loads, port):
    tree = []
    gates = []
    stack = [port]
    while stack:
        net = stack.pop()
        for name, pin in loads[net]:
            cell = cells[name][0]
            if BUFFER.search(cell):
                tree.append(name)
                stack.append(output_net(cells, name))
            elif CLOCK_GATE.search(cell) and pin == "CLK":
                gates.append(name)
                stack.append(output_net(cells, name))
    return tree, gates


def pad_chain(cells, driver, name):
    pads = []
    net = cells[name][1].get("CLK") or cells[name][1].get("A")
    while net in driver and driver[net][0].startswith("clk_core_pad_"):
        pads.append(driver[net][0])
        net = cells[driver[net][0]][1]["A"]
    return pads


def drive(cell):
    match = DRIVE.search(cell)
    return int(match.group(1)) if match else 0


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def reached_units(cells, loads, outputs, logic):
    # Each cell of logic gets the set of units whose registers, gate enables
    # or SRAM pins its output reaches through other logic. Spare cells in use
    # count as logic here.
    found = {}
    empty = frozenset()
    for start in logic:
        if start in found:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in found and not expanded:
                continue
            nets = output_nets(cells, name)
            fanout = [load for net in nets for load in loads.get(net, [])]
            if not expanded:
                found[name] = None
                stack.append((name, True))
                stack.extend((load, False) for load, _ in fanout if load in logic and load not in found)
                continue
            units = set()
            if any(net in outputs for net in nets):
                units.add("ports")
            for load, _ in fanout:
                if load in logic:
                    units.update(found[load] or empty)
                elif unit_of(load):
                    units.add(unit_of(load))
            found[name] = frozenset(units)
    return found


# ---------------------------------------------------------------
# Printing
# ---------------------------------------------------------------

def print_table(title, heading, rows, left=1):
    widths = [max(len(str(row[column])) for row in [heading] + rows) for column in range(len(heading))]
    print()
    print(title)
    print("  ".join("-" * width for width in widths))
    for row in [heading] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column < left else text.rjust(widths[column]))
        print("  ".join(cells).rstrip())
    print("  ".join("-" * width for width in widths))


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.2f}"


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power check by group and by clock gate.")
    parser.add_argument("--instances", required=True, help="power check's instances.tsv")
    parser.add_argument("--activity", required=True, help="activity.tcl that the power was computed with")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--gates", required=True, help="file for the table of clock gates (TSV)")
    parser.add_argument("--leaf-uw", type=float, default=2.6, help="power of a new leaf driver at full activity")
    args = parser.parse_args()

    for path in (args.instances, args.activity, args.netlist, args.report):
        if not os.path.isfile(path):
            sys.exit(f"POWER BREAKDOWN FAIL: no file {path}")
    try:
        rows = read_instances(args.instances)
        rates = read_activity(args.activity)
        cells, outputs = read_netlist(args.netlist)
        figures, items = read_report(args.report)
    except (InputError, OSError, ValueError) as error:
        sys.exit(f"POWER BREAKDOWN FAIL: {error}")

    power = {row[0]: row[5] for row in rows}
    parts = {row[0]: row[2:5] for row in rows}
    master = {row[0]: row[1] for row in rows}
    missing = [name for name in master if name not in cells]
    extra = [name for name in cells if name not in master]
    wrong = [name for name in master if name in cells and cells[name][0] != master[name]]
    if missing or extra or wrong:
        sys.exit(f"POWER BREAKDOWN FAIL: table and netlist differ: {len(missing)} instances not in the "
                 f"netlist {missing[:3]}, {len(extra)} not in the table {extra[:3]}, {len(wrong)} other masters")
    if "clk_core" not in rates:
        sys.exit("POWER BREAKDOWN FAIL: no activity for clk_core")
    driver, loads = connections(cells)

    # Clock trees
    core_tree, core_gates = trace_clock(cells, loads, "clk_core")
    side_trees = {port: trace_clock(cells, loads, port) for port in ("clk_fe", "clk_reg")}
    clock_of_gate = {name: "clk_core" for name in core_gates}
    for port, (tree, gates) in side_trees.items():
        clock_of_gate.update((name, port) for name in gates)
    side_cells = {name: port for port, (tree, gates) in side_trees.items() for name in tree}

    trunk = [name for name in cells if name.startswith("clk_core_trunk")]
    tap_nets = {output_net(cells, name) for name in trunk}
    roots = {name for net in tap_nets for name, _ in loads[net] if name.startswith("clk_core_branch_")}

    # Groups
    groups = defaultdict(list)
    logic = []
    for name, cell in master.items():
        if MACRO.match(cell):
            key = ("SRAM", "SRAM, Liberty")
        elif name.startswith("clk_core_trunk"):
            key = ("clk_core tree", "trunk")
        elif name.startswith("clk_core_branch_"):
            key = ("clk_core tree", "root inverters" if name in roots else "branch inverters")
        elif name.startswith("clk_core_pad_"):
            key = ("clk_core tree", "padding buffers")
        elif name.startswith("clk_core_leaf_"):
            key = ("clk_core tree", "leaf buffers")
        elif name.startswith("clk_core_lifted_"):
            key = ("clk_core tree", "leaf buffers below lifted gates")
        elif CLOCK_GATE.search(cell) and not name.startswith("spare_"):
            clock = clock_of_gate.get(name, "no clock")
            if clock == "clk_core":
                key = ("clk_core tree", "clock gates")
            else:
                key = ("clk_fe and clk_reg trees", f"clock gates, {clock}")
        elif name in side_cells:
            key = ("clk_fe and clk_reg trees", f"{side_cells[name]} buffers")
        elif any(pattern.search(cell) for _, pattern in PHYSICAL):
            kind = next(kind for kind, pattern in PHYSICAL if pattern.search(cell))
            key = ("physical and spare", kind)
        elif name.startswith("spare_"):
            key = ("physical and spare", "spares")
        elif FLOP.search(cell):
            key = ("flip-flops", cell.split("__")[-1])
        else:
            logic.append(name)
            continue
        groups[key].append(name)

    # Synthesis leaves its cells at the top with bare numbers, so each such
    # cell is put with the unit that its fanout reaches.
    spares = {name for name in groups[("physical and spare", "spares")] if not FLOP.search(master[name])}
    reached = reached_units(cells, loads, outputs, set(logic) | spares)
    for name in logic:
        if unit_of(name):
            key = ("logic", unit_of(name))
        elif SYNTHESIS_NAME.match(name):
            units = reached[name] - {"ports"} if len(reached[name]) > 1 else reached[name]
            if len(units) == 1:
                key = ("logic", next(iter(units)))
            elif units:
                key = ("logic", "several units")
            else:
                key = ("logic", "no load")
        else:
            key = ("logic", re.sub(r"\d+$", "", name) + "*")
        groups[key].append(name)

    # SRAM allowance
    macros = groups[("SRAM", "SRAM, Liberty")]
    macro_liberty = sum(power[name] for name in macros)
    allowance = figures["macro_power_mw"] * 1e-3 - macro_liberty
    total = figures["power_mw"] * 1e-3

    order = ["SRAM", "clk_core tree", "clk_fe and clk_reg trees", "flip-flops", "logic", "physical and spare"]
    table = []
    group_sum = {}
    for group in order:
        keys = sorted((key for key in groups if key[0] == group), key=lambda key: -sum(power[name] for name in groups[key]))
        subtotal = 0.0
        count = 0
        for key in keys:
            value = sum(power[name] for name in groups[key])
            table.append([group, key[1], len(groups[key]), mw(value), f"{100 * value / total:.1f}"])
            subtotal += value
            count += len(groups[key])
            if key == ("SRAM", "SRAM, Liberty"):
                table.append([group, f"SRAM, allowance ({allowance * 1e3 / len(macros):.2f} mW each)", 0,
                              mw(allowance), f"{100 * allowance / total:.1f}"])
                subtotal += allowance
        group_sum[group] = subtotal
        table.append(["", f"{group}, total", count, mw(subtotal), f"{100 * subtotal / total:.1f}"])
    print_table("Power by group (mW at the power check's corner)", ["Group", "Line", "Cells", "mW", "%"], table, left=2)

    grand = sum(group_sum.values())
    table_sum = sum(power.values())
    print()
    print(f"sum of groups       {grand * 1e3:10.3f} mW, {sum(len(names) for names in groups.values())} cells")
    print(f"power_mw            {total * 1e3:10.3f} mW ({items.get('total', '')})")
    print(f"difference          {(grand - total) * 1e3:+10.3f} mW ({100 * (grand - total) / total:+.3f} %)")
    print(f"table total         {table_sum * 1e3:10.3f} mW, so the allowance is "
          f"{(total - table_sum) * 1e3:.3f} mW outside the table")
    for index, part in enumerate(("internal", "switching", "leakage")):
        listed = sum(values[index] for values in parts.values())
        print(f"{part:20s}{listed * 1e3:10.3f} mW, report {figures[part + '_power_mw']:.3f}")
    clock_cells = group_sum["clk_core tree"] + group_sum["clk_fe and clk_reg trees"]
    print(f"clock trees         {clock_cells * 1e3:10.3f} mW, report clock_power_mw "
          f"{figures.get('clock_power_mw', float('nan')):.3f}")
    if abs(grand - total) > SUM_TOLERANCE * total:
        sys.exit(f"POWER BREAKDOWN FAIL: groups sum to {grand * 1e3:.3f} mW, power_mw is {total * 1e3:.3f} mW")

    # Clock gates by RTL gate
    clock_rate = rates["clk_core"]
    copies = defaultdict(list)
    for name in core_gates:
        copies[COPY.sub("", name)].append(name)
    gate_rows = []
    for gate, names in copies.items():
        shares = []
        sinks = 0
        pads = []
        for name in names:
            pin = f"{name}.GCLK"
            if pin not in rates:
                sys.exit(f"POWER BREAKDOWN FAIL: no activity for {pin}")
            shares.append(rates[pin] / clock_rate)
            sinks += sum(1 for load, _ in loads[cells[name][1]["GCLK"]] if FLOP.search(cells[load][0]))
            pads += pad_chain(cells, driver, name)
        gate_rows.append({
            "gate": gate, "copies": len(names), "sinks": sinks,
            "power": sum(power[name] for name in names),
            "share": sum(shares) / len(shares), "spread": max(shares) - min(shares),
            "pads": len(pads), "pad_power": sum(power[name] for name in pads),
        })
    rare = [row for row in gate_rows if row["share"] < RARE_SHARE]
    if not rare:
        sys.exit(f"POWER BREAKDOWN FAIL: no gate is enabled for less than {RARE_SHARE} of the clock")
    disabled = sum(row["power"] for row in rare) / sum(row["copies"] for row in rare)
    leaf = args.leaf_uw * 1e-6
    for row in gate_rows:
        row["mean"] = row["power"] / row["copies"]
        row["clock_pin"] = row["copies"] * disabled
        row["saving"] = (row["clock_pin"] + row["pad_power"]) - (row["mean"] + row["copies"] * leaf * row["share"])
    gate_rows.sort(key=lambda row: -row["power"])

    columns = ["gate", "copies", "sinks", "pads", "power_uw", "mean_uw", "enabled_share", "share_spread",
               "clock_pin_uw", "pad_uw", "move_saving_uw"]
    with open(args.gates, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in gate_rows:
            out.write("\t".join([row["gate"], str(row["copies"]), str(row["sinks"]), str(row["pads"]),
                                 uw(row["power"]), f"{row['mean'] * 1e6:.3f}", f"{row['share']:.5f}",
                                 f"{row['spread']:.5f}", uw(row["clock_pin"]), uw(row["pad_power"]),
                                 uw(row["saving"])]) + "\n")

    print()
    print(f"clock gates: {len(gate_rows)} RTL gates, {len(core_gates)} copies on clk_core, "
          f"{sum(len(gates) for tree, gates in side_trees.values())} on clk_fe and clk_reg")
    print(f"gates whose copies differ in enabled share: {sum(1 for row in gate_rows if row['spread'] > 1e-6)}")
    print(f"clk_core toggle rate {clock_rate:.6g} per second")
    print(f"disabled copy: {disabled * 1e6:.3f} uW, from {sum(row['copies'] for row in rare)} copies of "
          f"{len(rare)} gates enabled for less than {RARE_SHARE} of the clock")
    print(f"gate table written to {args.gates}")

    # Measure a, padding
    pads = groups[("clk_core tree", "padding buffers")]
    pad_power = sum(power[name] for name in pads)
    depth = Counter()
    for name in list(core_gates) + groups[("clk_core tree", "leaf buffers")]:
        depth[len(pad_chain(cells, driver, name))] += 1
    chained = sum(count * pads_in_front for pads_in_front, count in depth.items())
    print_table("a. Padding on clk_core", ["Figure", "Value"], [
        ["padding buffers", len(pads)],
        ["power (mW)", mw(pad_power)],
        ["mean per pad (uW)", uw(pad_power / len(pads))],
        ["pads in front of gates (mW)", mw(sum(row["pad_power"] for row in gate_rows))],
        ["pads in front of leaf buffers (mW)",
         mw(sum(power[pad] for name in groups[("clk_core tree", "leaf buffers")] for pad in pad_chain(cells, driver, name)))],
    ] + [[f"cluster drivers with {count} pads", depth.get(count, 0)] for count in range(max(depth) + 1)])
    if chained != len(pads):
        print(f"note: {len(pads) - chained} padding buffers are in no chain to a cluster driver")

    # Measure b, gates moved to the root
    candidates = sorted((row for row in gate_rows if row["share"] < 0.5), key=lambda row: -row["saving"])
    listing = []
    cumulative = 0.0
    for rank, row in enumerate(candidates, start=1):
        cumulative += row["saving"]
        listing.append([rank, row["gate"], row["copies"], row["sinks"], row["pads"], f"{row['share']:.4f}",
                        uw(row["power"]), uw(row["clock_pin"]), uw(row["pad_power"]), uw(row["saving"]),
                        f"{cumulative * 1e3:.3f}"])
    print_table(f"b. Gates moved to their branch root (share below 0.5, leaf driver {args.leaf_uw} uW)",
                ["#", "Gate", "Copies", "Sinks", "Pads", "Share", "Power uW", "Pins uW", "Pads uW",
                 "Saving uW", "Sum mW"], listing, left=2)

    # Measure c, downsizing ceiling
    strong_logic = [name for key, names in groups.items() if key[0] == "logic" for name in names
                    if drive(master[name]) >= 2]
    strong_flops = [name for key, names in groups.items() if key[0] == "flip-flops" for name in names
                    if drive(master[name]) >= 2]
    print_table("c. Cells of drive 2 and above", ["Cells", "Count", "mW"], [
        ["logic", len(strong_logic), mw(sum(power[name] for name in strong_logic))],
        ["flip-flops", len(strong_flops), mw(sum(power[name] for name in strong_flops))],
        ["both", len(strong_logic) + len(strong_flops),
         mw(sum(power[name] for name in strong_logic + strong_flops))],
    ])
    return 0


if __name__ == "__main__":
    sys.exit(main())
