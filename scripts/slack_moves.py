#!/usr/bin/env python3
# ---------------------------------------------------------------
# slack_moves.py  endpoints and clock sinks that moved most
# ---------------------------------------------------------------
import argparse
import statistics
import sys


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# "):
            sys.exit(f"slack_moves: {path} has no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"slack_moves: {path}:{number}: unparsed line")
            slacks[fields[0]] = (float(fields[1]), fields[2])
    if not slacks:
        sys.exit(f"slack_moves: {path} lists no endpoint")
    return header.split()[1:4], slacks


def read_sinks(path, mode, corner):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"slack_moves: {path}:{number}: unparsed line")
            if fields[0] == mode and fields[1] == corner and fields[2] == "sink":
                arrivals[fields[3]] = float(fields[5])
    if not arrivals:
        sys.exit(f"slack_moves: {path} has no {mode} {corner} sinks")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Compare two timings of one layout.")
    parser.add_argument("--before", nargs="+", default=[], help="endpoint_slack reports, one per corner")
    parser.add_argument("--after", nargs="+", default=[], help="the same corners, in the same order")
    parser.add_argument("--clock-before", help="clock_check report")
    parser.add_argument("--clock-after", help="clock_check report")
    parser.add_argument("--count", type=int, default=6)
    args = parser.parse_args()
    if len(args.before) != len(args.after):
        sys.exit("slack_moves: --before and --after need the same corners")

    # Endpoints whose slack fell most
    for before_path, after_path in zip(args.before, args.after):
        label, before = read_endpoints(before_path)
        _, after = read_endpoints(after_path)
        if set(before) != set(after):
            sys.exit(f"slack_moves: {before_path} and {after_path} time different endpoints")
        moves = sorted((after[end][0] - before[end][0], end) for end in before)
        print(f"{' '.join(label)}: {len(before)} endpoints, worst {min(v[0] for v in before.values()):.3f} -> "
              f"{min(v[0] for v in after.values()):.3f} ns, median move {statistics.median(m for m, _ in moves):+.3f} ns")
        for move, end in moves[:args.count]:
            print(f"  {move:+.3f}  {before[end][0]:7.3f} -> {after[end][0]:7.3f}  {end}  (from {before[end][1]})")

    # Clock sinks whose late arrival rose most
    if args.clock_before and args.clock_after:
        before = read_sinks(args.clock_before, "func", "ss_100C_1v60")
        after = read_sinks(args.clock_after, "func", "ss_100C_1v60")
        if set(before) != set(after):
            sys.exit("slack_moves: the clock reports list different sinks")
        moves = sorted(((after[pin] - before[pin]), pin) for pin in before)
        print(f"clk_core sinks at ss: {len(before)}, latest {max(before.values()):.3f} -> {max(after.values()):.3f} ns, "
              f"median rise {statistics.median(m for m, _ in moves):+.3f} ns, least {moves[0][0]:+.3f} ns")
        for move, pin in moves[::-1][:args.count]:
            print(f"  {move:+.3f}  {before[pin]:6.3f} -> {after[pin]:6.3f}  {pin}")


if __name__ == "__main__":
    main()
