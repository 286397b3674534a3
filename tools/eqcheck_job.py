#!/usr/bin/env python3
# ---------------------------------------------------------------
# eqcheck_job.py  eqcheck job for a netlist against the RTL
# ---------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

# Findings of gatesyn ref after which an x of the RTL may take any value
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def drop_outputs(text, ports):
    # The scan outputs exist in the netlist only once the chains are
    # stitched, so both sides lose them before the proof.
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\);)", re.DOTALL)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            raise ValueError(f"port {port} is not in the netlist's header")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.MULTILINE)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def findings_kinds(path):
    kinds = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            kinds.add(line.split()[0])
    return kinds


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job into a real folder.")
    parser.add_argument("--dir", required=True, help="working folder, no symbolic link on its path")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    folder = Path(args.dir)
    if folder.resolve() != folder.absolute():
        sys.exit(f"eqcheck_job: {folder} lies behind a symbolic link; give its real path")
    inputs = folder / "in"
    reference = inputs / "ref.v"
    if not reference.exists() or not Path(str(reference) + ".boxes").exists():
        sys.exit(f"eqcheck_job: {reference} or its .boxes file is missing")

    try:
        netlist = drop_outputs(Path(args.netlist).read_text(), args.remove_port)
    except ValueError as error:
        sys.exit(f"eqcheck_job: {args.netlist}: {error}")
    (inputs / "net.v").write_text(netlist)

    open_values = findings_kinds(inputs / "ref.findings") & OPEN_VALUES
    constants = ", ".join(f"{name}: {value}" for name, value in (one.split("=") for one in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(args.clock)}",
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {yaml_list(Path(hint).resolve() for hint in args.hints)}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    if open_values:
        print(f"eqcheck_job: the reference leaves values open ({', '.join(sorted(open_values))}), so golden_x is dont_care")


if __name__ == "__main__":
    main()
