#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_spares.py  spare groups: contents, ties and reach
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import Checker, Design, area_um2, read_lef, read_settings

FILLER = re.compile(r"__(tap|decap|fill)")


def group_members(design, prefix):
    groups = defaultdict(dict)
    name_form = re.compile(rf"^{prefix}_(\d+)_(\w+?)(?:_(\d+))?$")
    odd = []
    for name, component in design.components.items():
        if not name.startswith(prefix + "_"):
            continue
        match = name_form.match(name)
        if not match:
            odd.append(name)
            continue
        groups[match.group(1)][name] = component
    return groups, odd


def centre(design, macros, component):
    macro = macros[component["master"]]
    x, y = component["location"]
    return design.um(x) + macro.width / 2, design.um(y) + macro.height / 2


def check_contents(design, macros, groups, value, values, checker):
    print("Group contents")
    prefix = value("spare_prefix")
    tie_master = value("spare_tie_master")
    expected = {}
    for entry in values("spare_group"):
        function, cell, count = entry.split()
        expected[function] = ("sky130_fd_sc_hd__" + cell, int(count))
    banned = set(values("banned_delay_cells")) | set(values("banned_mux_cells"))

    for number, members in sorted(groups.items()):
        found = Counter()
        for name, component in members.items():
            function = re.match(rf"^{prefix}_\d+_(\w+?)(?:_\d+)?$", name).group(1)
            if component["master"] in banned:
                checker.fail(f"{name} is the banned cell {component['master']}")
            if component["status"] != "FIXED":
                checker.fail(f"{name} is {component['status']}, not FIXED")
            if function == "tie":
                if component["master"] != tie_master:
                    checker.fail(f"{name} is {component['master']}, not {tie_master}")
                found["tie"] += 1
                continue
            if function not in expected:
                checker.fail(f"{name} has no function of the group")
                continue
            if component["master"] != expected[function][0]:
                checker.fail(f"{name} is {component['master']}, not {expected[function][0]}")
            found[function] += 1
        if found["tie"] != 1:
            checker.fail(f"group {number} has {found['tie']} tie cells")
        for function, (cell, count) in expected.items():
            if found[function] != count:
                checker.fail(f"group {number} has {found[function]} of {function}, not {count}")
    checker.note(f"{len(groups)} groups of {sum(count for _, count in expected.values())} spares and a tie cell")


def check_ties(design, macros, groups, value, checker):
    print("Ties")
    pin_net = {}
    for net, members in design.nets.items():
        for component, pin in members:
            pin_net[(component, pin)] = net
    used = []
    tied = 0
    for number, members in sorted(groups.items()):
        ties = [name for name in members if name.endswith("_tie")]
        if len(ties) != 1:
            continue
        tie_nets = {pin: pin_net.get((ties[0], pin)) for pin in ("LO", "HI")}
        for name, component in sorted(members.items()):
            if name in ties:
                continue
            macro = macros[component["master"]]
            outputs = [pin for pin, data in macro.pins.items() if data.get("direction") == "OUTPUT"]
            loaded = [pin for pin in outputs if pin_net.get((name, pin)) is not None
                      and len(design.nets[pin_net[(name, pin)]]) > 1]
            if loaded:
                # A spare in use must have every input on a net
                used.append(name)
                for pin, data in macro.pins.items():
                    if data.get("direction") != "INPUT" or data.get("use") in ("POWER", "GROUND"):
                        continue
                    net = pin_net.get((name, pin))
                    if net is None or len(design.nets[net]) < 2:
                        checker.fail(f"{name}/{pin} is open, and {name} is in use")
                continue
            for pin, data in macro.pins.items():
                if data.get("direction") != "INPUT" or data.get("use") in ("POWER", "GROUND"):
                    continue
                level = "HI" if pin == "RESET_B" else "LO"
                net = pin_net.get((name, pin))
                if net is None or net != tie_nets[level]:
                    checker.fail(f"{name}/{pin} is on {net}, not on the tie's {level} net {tie_nets[level]}")
                else:
                    tied += 1
    checker.note(f"{tied} spare inputs tied")
    if used:
        checker.note(f"{len(used)} spares in use (output loaded, every input on a net): {' '.join(used)}")


def check_reach(design, macros, groups, value, checker):
    print("Reach")
    prefix = value("spare_prefix")
    reach = float(value("spare_reach"))
    centres = []
    spread = 0.0
    for number, members in sorted(groups.items()):
        points = [centre(design, macros, component) for component in members.values()]
        x = (min(point[0] for point in points) + max(point[0] for point in points)) / 2
        y = (min(point[1] for point in points) + max(point[1] for point in points)) / 2
        spread = max([spread] + [abs(px - x) + abs(py - y) for px, py in points])
        centres.append((x, y))
    if not centres:
        checker.fail("the layout has no spare group")
        return

    # Cells binned to 5 um, each bin judged by its farthest corner
    bins = set()
    cells = 0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.lef_class == "BLOCK" or FILLER.search(component["master"]) or name.startswith(prefix + "_"):
            continue
        x, y = centre(design, macros, component)
        bins.add((int(x // 5), int(y // 5)))
        cells += 1
    worst = 0.0
    worst_bin = None
    beyond = []
    for bin_x, bin_y in sorted(bins):
        best = min(abs(bin_x * 5 + 2.5 - x) + abs(bin_y * 5 + 2.5 - y) for x, y in centres) + 5.0
        if best > worst:
            worst, worst_bin = best, (bin_x * 5, bin_y * 5)
        if best > reach:
            beyond.append(f"{bin_x * 5} {bin_y * 5} um ({best:.0f} um)")
    if beyond:
        checker.fail(f"{len(beyond)} bins of cells are beyond {reach:.0f} um from every group, such as "
                     + ", ".join(beyond[:5]))
    checker.note(f"{cells} placed cells in {len(bins)} bins of 5 um, farthest {worst:.0f} um from a group centre "
                 f"(at {worst_bin[0]} {worst_bin[1]} um; limit {reach:.0f} um)")
    checker.note(f"every spare within {spread:.1f} um of its group centre")


def check_area(design, macros, value, values, checker):
    print("Area")
    prefix = value("spare_prefix")
    spare = 0.0
    cells = 0.0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if macro.lef_class == "BLOCK" or FILLER.search(component["master"]):
            continue
        if name.startswith(prefix + "_"):
            spare += area_um2(macro)
        else:
            cells += area_um2(macro)
    low, high = (float(item) for item in values("spare_area_share"))
    share = spare / cells if cells else 0.0
    checker.note(f"spares {spare:.0f} um2 against {cells:.0f} um2 of standard cells: {100 * share:.2f}% "
                 f"(from {100 * low:.0f} to {100 * high:.0f}%)")
    if not low <= share <= high:
        checker.fail(f"spare area {100 * share:.2f}% is outside {100 * low:.0f} to {100 * high:.0f}%")


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's spare groups to the spare-cell plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF in place of the settings' one")
    args = parser.parse_args()

    value, values = read_settings(args.settings)
    macros = {}
    sites = {}
    for lef in [value("tech_lef")] + (args.lef or [value("cell_lef")]) + values("sram_lefs"):
        read_lef(lef, macros, sites)
    design = Design(args.def_file)
    checker = Checker()
    unknown = {component["master"] for component in design.components.values()} - set(macros)
    if unknown:
        checker.fail(f"components of masters without LEF: {sorted(unknown)[:5]}")
        return report(checker)

    groups, odd = group_members(design, value("spare_prefix"))
    if odd:
        checker.fail(f"{len(odd)} spare names out of form, such as {odd[0]}")
    check_contents(design, macros, groups, value, values, checker)
    check_ties(design, macros, groups, value, checker)
    check_reach(design, macros, groups, value, checker)
    check_area(design, macros, value, values, checker)
    return report(checker)


def report(checker):
    if checker.failures:
        print(f"check_spares: FAIL ({len(checker.failures)} faults)")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
