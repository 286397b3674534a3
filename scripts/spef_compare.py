#!/usr/bin/env python3
# ---------------------------------------------------------------
# spef_compare.py  per-net capacitance and resistance of two SPEFs
# ---------------------------------------------------------------
import argparse
import re
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
    "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER",
    "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}

CAP_SCALES = {"PF": 1.0, "FF": 1e-3}
RES_SCALES = {"OHM": 1.0, "KOHM": 1e3}

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class SpefError(Exception):
    pass


class Net:
    __slots__ = ("ground", "coupling", "resistance", "resistors")

    def __init__(self):
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0

    @property
    def capacitance(self):
        return self.ground + self.coupling


def plain(name):
    """Name without SPEF escapes, so that both writers' forms match."""
    return re.sub(r"\\(.)", r"\1", name)


def value(text, path, number, line):
    if not NUMBER.match(text):
        raise SpefError(f"{path}:{number}: value '{text}' is not a plain number: {line}")
    return float(text)


def read_spef(path):
    """Nets of a SPEF by name, in pF and ohm."""
    name_map = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None

    def resolve(token):
        if token.startswith("*"):
            if token not in name_map:
                raise SpefError(f"{path}: {token} is not in the name map")
            return name_map[token]
        return plain(token)

    with open(path, encoding="utf-8", errors="strict") as spef:
        for number, raw in enumerate(spef, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            keyword = fields[0]

            # header and name map
            if keyword in HEADER_KEYWORDS and section in ("header", "name_map", "ports"):
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    scales = CAP_SCALES if keyword == "*C_UNIT" else RES_SCALES
                    if len(fields) != 3 or fields[2].upper() not in scales:
                        raise SpefError(f"{path}:{number}: unknown unit: {line}")
                    scale = value(fields[1], path, number, line) * scales[fields[2].upper()]
                    if keyword == "*C_UNIT":
                        cap_scale = scale
                    else:
                        res_scale = scale
                continue
            if keyword == "*NAME_MAP" and len(fields) == 1:
                section = "name_map"
                continue
            if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS") and len(fields) == 1:
                section = "ports"
                continue
            if section == "name_map" and re.match(r"^\*\d+$", keyword) and len(fields) == 2:
                name_map[keyword] = plain(fields[1])
                continue
            if section == "ports" and not keyword.startswith("*") and len(fields) in (1, 2):
                continue
            if section == "ports" and not keyword.startswith("*") and len(fields) >= 5 and "*C" in fields:
                continue

            # nets
            if keyword == "*D_NET" and len(fields) == 3 and section in ("header", "name_map", "ports", "between"):
                if cap_scale is None or res_scale is None:
                    raise SpefError(f"{path}:{number}: a net comes before *C_UNIT and *R_UNIT")
                name = resolve(fields[1])
                if name in nets:
                    raise SpefError(f"{path}:{number}: net {name} appears twice")
                net = Net()
                nets[name] = net
                section = "net"
                continue
            if keyword in ("*CONN", "*CAP", "*RES") and len(fields) == 1 and section in ("net", "conn", "cap", "res"):
                section = keyword[1:].lower()
                continue
            if keyword == "*END" and len(fields) == 1 and section in ("net", "conn", "cap", "res"):
                section = "between"
                net = None
                continue
            if section == "conn" and keyword in ("*P", "*I", "*N") and len(fields) >= 3:
                continue
            if section == "cap" and keyword.isdigit() and len(fields) == 3:
                net.ground += value(fields[2], path, number, line) * cap_scale
                continue
            if section == "cap" and keyword.isdigit() and len(fields) == 4:
                net.coupling += value(fields[3], path, number, line) * cap_scale
                continue
            if section == "res" and keyword.isdigit() and len(fields) == 4:
                net.resistance += value(fields[3], path, number, line) * res_scale
                net.resistors += 1
                continue

            raise SpefError(f"{path}:{number}: unparsed line in section {section}: {line}")

    if section != "between":
        raise SpefError(f"{path}: ends inside section {section}, the file is cut short")
    if not nets:
        raise SpefError(f"{path}: holds no nets")
    return nets


def totals(nets):
    ground = sum(net.ground for net in nets.values())
    coupling = sum(net.coupling for net in nets.values())
    resistance = sum(net.resistance for net in nets.values())
    return ground, coupling, resistance


def percent(view, reference):
    if reference == 0.0:
        return 0.0 if view == 0.0 else float("inf")
    return 100.0 * (view - reference) / reference


def main():
    parser = argparse.ArgumentParser(description="Compare the per-net parasitics of two SPEF files.")
    parser.add_argument("view", help="SPEF under test")
    parser.add_argument("reference", help="SPEF it must agree with")
    parser.add_argument("--limit", type=float, default=1.0,
                        help="largest allowed difference of a total, in percent")
    parser.add_argument("--top", type=int, default=10, help="per-net differences to list")
    parser.add_argument("--label", default="", help="name printed with the verdict")
    args = parser.parse_args()

    label = f"{args.label}: " if args.label else ""
    try:
        view = read_spef(args.view)
        reference = read_spef(args.reference)
    except (OSError, UnicodeDecodeError, SpefError) as error:
        print(f"spef_compare: {label}FAIL: {error}")
        return 2

    print(f"view      {args.view}")
    print(f"reference {args.reference}")
    print()

    # Totals
    view_ground, view_coupling, view_res = totals(view)
    ref_ground, ref_coupling, ref_res = totals(reference)
    rows = [
        ("nets", len(view), len(reference), "%d"),
        ("ground cap (pF)", view_ground, ref_ground, "%.3f"),
        ("coupling cap (pF)", view_coupling, ref_coupling, "%.3f"),
        ("total cap (pF)", view_ground + view_coupling, ref_ground + ref_coupling, "%.3f"),
        ("resistance (kohm)", view_res / 1e3, ref_res / 1e3, "%.3f"),
    ]
    print(f"{'':20s} {'view':>12s} {'reference':>12s} {'difference':>11s}")
    for title, first, second, form in rows:
        print(f"{title:20s} {form % first:>12s} {form % second:>12s} {percent(first, second):+10.2f}%")
    print()

    # Nets on one side only
    only_view = sorted(set(view) - set(reference))
    only_reference = sorted(set(reference) - set(view))
    for side, names, nets in (("view", only_view, view), ("reference", only_reference, reference)):
        if names:
            cap = sum(nets[name].capacitance for name in names)
            print(f"nets only in the {side}: {len(names)}, {cap * 1e3:.3f} fF")
            for name in names[:args.top]:
                net = nets[name]
                print(f"  {name:40s} {net.capacitance * 1e3:10.3f} fF {net.resistance:10.3f} ohm")
            print()

    # Largest per-net differences
    shared = [name for name in view if name in reference]
    shared.sort(key=lambda name: abs(view[name].capacitance - reference[name].capacitance), reverse=True)
    print(f"largest per-net differences of total capacitance ({min(args.top, len(shared))} of {len(shared)} shared nets)")
    print(f"{'net':48s} {'view fF':>9s} {'ref fF':>9s} {'diff fF':>9s} "
          f"{'view ohm':>10s} {'ref ohm':>10s} {'R/R':>4s}")
    for name in shared[:args.top]:
        first, second = view[name], reference[name]
        print(f"{name:48s} {first.capacitance * 1e3:9.3f} {second.capacitance * 1e3:9.3f} "
              f"{(first.capacitance - second.capacitance) * 1e3:+9.3f} "
              f"{first.resistance:10.2f} {second.resistance:10.2f} {first.resistors:>2d}/{second.resistors:<2d}")
    print()

    # Verdict
    failures = []
    for title, first, second, _ in rows[3:]:
        difference = percent(first, second)
        if abs(difference) > args.limit:
            failures.append(f"{title} differs by {difference:+.2f}%")
    if failures:
        print(f"spef_compare: {label}FAIL: {'; '.join(failures)} (limit {args.limit:g}%)")
        return 1
    print(f"spef_compare: {label}PASS: totals within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
