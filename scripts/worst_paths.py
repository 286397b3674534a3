#!/usr/bin/env python3
# ---------------------------------------------------------------
# worst_paths.py  worst setup and hold paths of a sign-off run
# ---------------------------------------------------------------
"""Write the worst setup and hold paths of a sign-off run as an .rst fragment."""

import argparse
import re
import sys
from pathlib import Path

ADJUSTMENTS = (
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library hold time",
    "library recovery time",
    "library removal time",
    "output external delay",
    "max_delay",
    "min_delay",
    "clock gating setup time",
    "clock gating hold time",
    "data check setup time",
    "data check hold time",
)
SUMMARIES = (
    "clock source latency",
    "input external delay",
    "data arrival time",
    "data required time",
)
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
NUMBER = re.compile(r"-?\d+\.\d+|\d+")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------
# Parsing
# ---------------------------------------------------------------
def column_ends(header):
    ends = {}
    for name in ("Fanout", "Cap", "Slew", "Delay", "Time"):
        at = header.find(name)
        if at < 0:
            raise ReportError(f"header lacks the column {name}: {header!r}")
        ends[name] = at + len(name)
    if not header.rstrip().endswith("Description"):
        raise ReportError(f"header lacks the column Description: {header!r}")
    return ends


def parse_line(line, ends, where):
    """Split a path line into its column values, edge and description."""
    text = line.rstrip()
    values = {}
    rest = ""
    for token in re.finditer(r"\S+", text):
        if not NUMBER.fullmatch(token.group()):
            rest = text[token.start():]
            break
        column = min(ends, key=lambda name: abs(ends[name] - token.end()))
        if abs(ends[column] - token.end()) > 1 or column in values:
            raise ReportError(f"{where}: value out of its column in {line!r}")
        values[column] = float(token.group())
    edge = None
    if rest[:2] in ("^ ", "v "):
        edge, rest = rest[0], rest[2:]
    if not rest.strip() or "Time" not in values:
        raise ReportError(f"{where}: cannot read {line!r}")
    return {"values": values, "edge": edge, "text": rest.strip()}


def known(text):
    return (text in ADJUSTMENTS or text in SUMMARIES or text.startswith("slack (")
            or CLOCK_EDGE.match(text) or PIN.match(text))


def split_blocks(text, where):
    blocks = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            blocks.append(current)
        elif current is not None:
            current.append(line)
        elif line.strip() and not line.startswith("[WARNING"):
            raise ReportError(f"{where}: unexpected line before the first path: {line!r}")
    if not blocks:
        raise ReportError(f"{where}: no paths")
    return blocks


def parse_block(lines, where):
    path = {}
    header_at = None
    for number, line in enumerate(lines):
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if line.startswith(key + ":"):
                path[key] = line.split(":", 1)[1].strip()
                if key in ("Startpoint", "Endpoint"):
                    following = lines[number + 1].strip() if number + 1 < len(lines) else ""
                    path[key + " kind"] = following if following.startswith("(") else ""
        if line.startswith("Fanout"):
            header_at = number
            break
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in path:
            raise ReportError(f"{where}: a path lacks '{key}:'")
    if header_at is None:
        raise ReportError(f"{where}: path to {path['Endpoint']} has no column header")
    ends = column_ends(lines[header_at])
    path["start"] = path["Startpoint"].split(" (")[0]
    path["end"] = path["Endpoint"].split(" (")[0]
    where = f"{where}, path to {path['end']}"

    sections = [[]]
    summary = []
    for line in lines[header_at + 2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = parse_line(line, ends, where)
        if not known(row["text"]):
            raise ReportError(f"{where}: unknown line {line.strip()!r}")
        if len(sections) < 3:
            sections[-1].append(row)
            if row["text"] in ("data arrival time", "data required time"):
                sections.append([])
        else:
            summary.append(row)
    if len(sections) != 3 or not summary:
        raise ReportError(f"{where}: arrival, required time or slack missing")
    if not summary[-1]["text"].startswith("slack ("):
        raise ReportError(f"{where}: last line is not the slack: {summary[-1]['text']!r}")
    arrival_rows, required_rows = sections[0], sections[1]
    if arrival_rows[-1]["text"] != "data arrival time" or required_rows[-1]["text"] != "data required time":
        raise ReportError(f"{where}: arrival and required times out of order")

    path["slack"] = summary[-1]["values"]["Time"]
    path["arrival"] = arrival_rows[-1]["values"]["Time"]
    path["required"] = required_rows[-1]["values"]["Time"]
    expected = path["required"] - path["arrival"] if path["Path Type"] == "max" else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > 0.0005:
        raise ReportError(f"{where}: slack {path['slack']} does not follow from the times")

    launch(path, arrival_rows[:-1], where)
    capture(path, required_rows[:-1], where)
    path["check"] = check_kind(path)
    return path


def launch(path, rows, where):
    """Launch clock arrival, data delay and the stages of the data path."""
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["text"])]
    path["launch_clock"] = CLOCK_EDGE.match(edge_rows[0]["text"]).group(1) if edge_rows else None
    edge_time = edge_rows[0]["values"]["Time"] if edge_rows else 0.0

    start_at = None
    for index, row in enumerate(rows):
        if row["text"] == "input external delay":
            start_at = index
            break
        pin = PIN.match(row["text"])
        if pin and pin.group(1).startswith(path["start"] + "/") and "Fanout" in row["values"]:
            start_at = index
            break
    if start_at is None:
        raise ReportError(f"{where}: cannot find where the data leaves {path['start']}")

    # A bounded path from a port starts at its external delay, with no clock
    launch_time = rows[start_at - 1]["values"]["Time"] if start_at else 0.0
    path["launch_arrival"] = launch_time - edge_time if path["launch_clock"] else None
    path["data_delay"] = rows[-1]["values"]["Time"] - launch_time
    stages = []
    for row in rows[start_at:]:
        delay = row["values"].get("Delay")
        if delay is None:
            raise ReportError(f"{where}: data path line without a delay: {row['text']!r}")
        stages.append((delay, stage_name(row["text"])))
    path["stages"] = stages


def capture(path, rows, where):
    edge_rows = [row for row in rows if CLOCK_EDGE.match(row["text"])]
    bound = [row for row in rows if row["text"] in ("max_delay", "min_delay")]
    if bound:
        path["capture_clock"] = None
        path["capture_arrival"] = None
        path["bound"] = bound[0]["values"]["Delay"]
        return
    if not edge_rows:
        raise ReportError(f"{where}: no capture clock edge")
    path["capture_clock"] = CLOCK_EDGE.match(edge_rows[0]["text"]).group(1)
    edge_time = edge_rows[0]["values"]["Time"]
    clock_rows = []
    for row in rows:
        if row["text"] in ADJUSTMENTS:
            break
        clock_rows.append(row)
    else:
        raise ReportError(f"{where}: capture side without a check or external delay")
    path["capture_arrival"] = clock_rows[-1]["values"]["Time"] - edge_time


# The reports show no input pins, so the delay of a cell's output line
# holds the wire into that cell as well.
def stage_name(text):
    pin = PIN.match(text)
    if not pin:
        return text
    cell = pin.group(2).replace("sky130_fd_sc_hd__", "")
    return f"{pin.group(1)} ({cell})"


def check_kind(path):
    kind = path["Endpoint kind"]
    if path["Path Group"] == "path delay" or path.get("bound") is not None:
        return "max delay" if path["Path Type"] == "max" else "min delay"
    for word in ("recovery", "removal", "gating"):
        if word in kind:
            return word
    if "output port" in path["Endpoint"]:
        return "output " + ("setup" if path["Path Type"] == "max" else "hold")
    return "setup" if path["Path Type"] == "max" else "hold"


def read_paths(report, side):
    if not report.is_file():
        raise ReportError(f"missing report {report}")
    text = report.read_text()
    paths = [parse_block(block, str(report)) for block in split_blocks(text, str(report))]
    wanted = "max" if side == "setup" else "min"
    other = [path["end"] for path in paths if path["Path Type"] != wanted]
    if other:
        raise ReportError(f"{report}: {len(other)} paths are not of type {wanted}, such as the one to {other[0]}")
    return paths


# ---------------------------------------------------------------
# Output
# ---------------------------------------------------------------
def ns(value):
    return "-" if value is None else f"{value:.3f}"


def wrap_name(name, width):
    parts = re.split(r"(?<=[./])", name)
    lines, line = [], ""
    for part in parts:
        if line and len(line) + len(part) > width:
            lines.append(line)
            line = ""
        line += part
    lines.append(line)
    return lines


def table(heads, rows):
    """A simple table; each cell is a list of lines, continued under a blank first column."""
    sizes = [max([len(head)] + [len(line) for row in rows for line in row[column]])
             for column, head in enumerate(heads)]
    rule = "  ".join("=" * size for size in sizes)
    out = [rule, "  ".join(head.ljust(size) for head, size in zip(heads, sizes)).rstrip(), rule]
    for row in rows:
        for line_index in range(max(len(cell) for cell in row)):
            parts = [(cell[line_index] if line_index < len(cell) else "").ljust(size)
                     for cell, size in zip(row, sizes)]
            out.append("  ".join(parts).rstrip())
    out.append(rule)
    return out


def path_rows(paths, contributors):
    rows = []
    for index, path in enumerate(paths, 1):
        largest = sorted(path["stages"], key=lambda stage: -stage[0])[:contributors]
        stages = [line for delay, name in largest for line in wrap_name(f"{name} {delay:.3f}", 44)]
        rows.append([
            [str(index)],
            wrap_name(path["start"], 36),
            wrap_name(path["end"], 36),
            [path["check"]],
            [f"{path['slack']:+.3f}"],
            [ns(path["launch_arrival"])],
            [ns(path["capture_arrival"])],
            [f"{path['data_delay']:.3f}"],
            stages,
        ])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="sign-off output folder (build/signoff/NAME or an --out folder)")
    parser.add_argument("--out", type=Path, required=True, help=".rst fragment to write")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="ss_100C_1v60")
    parser.add_argument("--hold-corner", default="ff_n40C_1v95")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--contributors", type=int, default=3)
    args = parser.parse_args()

    timing = args.folder / "timing" / args.mode
    heads = ["No.", "Start", "End", "Check", "Slack", "Launch", "Capture", "Data", "Largest stages"]
    text = [
        f"Written by scripts/worst_paths.py from the sign-off timing reports in {args.folder}.",
        "Times are in ns. Launch and capture give the clock's arrival at the clock pin after its edge",
        "(for a port, at the reference of its external delay). Data runs from the launch clock pin",
        "to the endpoint. The reports show no input pins, so each stage's delay holds the wire into",
        "its cell.",
        "",
    ]
    try:
        for side, corner in (("setup", args.setup_corner), ("hold", args.hold_corner)):
            report = timing / corner / f"{side}.rpt"
            paths = read_paths(report, side)
            if len(paths) < args.count:
                raise ReportError(f"{report} lists {len(paths)} paths, fewer than {args.count}")

            # The report holds the worst paths of every path group, so the
            # worst of the whole report are among them.
            worst = sorted(paths, key=lambda path: path["slack"])[:args.count]
            text.append(f"The {args.count} worst {side} paths of {args.mode} at {corner} are given below.")
            text.append("")
            text.extend(table(heads, path_rows(worst, args.contributors)))
            text.append("")
    except ReportError as error:
        sys.exit(f"worst_paths: {error}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
