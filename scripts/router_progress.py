#!/usr/bin/env python3
# Router1 progress from nextpnr logs

import argparse
import re
import sys

PROGRESS = re.compile(r"^Info:\s+(\d+)\s*\|\s*(\d+)\s+(\d+)\s*\|\s*(\d+)\s+(\d+)\s*\|\s*(\d+)\s*\|\s*([\d.]+)\s+([\d.]+)\s*\|\s*$")
STARTED = re.compile(r"^Info: Routing (\d+) arcs\.")
ROUTER_TIME = re.compile(r"^Info: Router1 time ([\d.]+)s")


def fail(message):
    print(f"router_progress: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def read_log(path):
    print(f"router_progress: reading {path}", file=sys.stderr, flush=True)
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    arcs = None
    points = []
    complete = False
    seconds = None
    for number, line in enumerate(lines, 1):
        started = STARTED.match(line)
        if started:
            arcs = int(started.group(1))
            continue
        if line.startswith("Info: Routing complete."):
            complete = True
            continue
        timed = ROUTER_TIME.match(line)
        if timed:
            seconds = float(timed.group(1))
            continue

        # A line that starts like a progress line must parse as one
        if re.match(r"^Info:\s+\d+\s*\|", line):
            match = PROGRESS.match(line)
            if match is None:
                fail(f"{path}:{number}: cannot parse progress line {line!r}")
            points.append((int(match.group(1)), int(match.group(6)), float(match.group(8))))
    if arcs is None:
        fail(f"{path}: no 'Routing N arcs' line, so router1 never started")
    if not points:
        fail(f"{path}: router1 started but wrote no progress line")
    if complete and points[-1][1] != 0:
        fail(f"{path}: routing complete with {points[-1][1]} arcs left on its last progress line")
    print(f"router_progress: {path}: {len(points)} progress lines, last iteration {points[-1][0]}, "
          f"{'complete' if complete else 'not complete'}", file=sys.stderr, flush=True)
    return arcs, points, complete, seconds


def main():
    parser = argparse.ArgumentParser(description="Tabulate router1's remaining arcs at fixed iterations.")
    parser.add_argument("logs", nargs="+", help="nextpnr logs of routing runs")
    parser.add_argument("--labels", nargs="*", help="row label of each log, in order (default: the path)")
    parser.add_argument("--step", type=int, default=100000, help="iterations between columns")
    parser.add_argument("--columns", type=int, default=7, help="number of columns")
    args = parser.parse_args()
    labels = args.labels or args.logs
    if len(labels) != len(args.logs):
        fail(f"{len(labels)} labels for {len(args.logs)} logs")

    marks = [args.step * (k + 1) for k in range(args.columns)]
    header = "| Run | Arcs | " + " | ".join(f"{mark // 1000}k" for mark in marks) + " | Iterations to completion | Router1 s |"
    lines = [header, "|---|---:|" + "---:|" * len(marks) + "---:|---:|"]
    for path, label in zip(args.logs, labels):
        arcs, points, complete, seconds = read_log(path)
        remaining = dict((iteration, left) for iteration, left, _ in points)
        last_iteration, last_left, last_seconds = points[-1]
        cells = []
        for mark in marks:
            if mark in remaining:
                cells.append(f"{remaining[mark]:,}")
            elif complete and mark > last_iteration:
                cells.append("done")
            else:
                cells.append("")
        if complete:
            end = f"{last_iteration:,}"
        else:
            end = f"not complete, {last_left:,} left at {last_iteration:,}"
        time = f"{seconds:,.0f}" if seconds is not None else f"{last_seconds:,.0f} so far"
        lines.append(f"| {label} | {arcs:,} | " + " | ".join(cells) + f" | {end} | {time} |")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
