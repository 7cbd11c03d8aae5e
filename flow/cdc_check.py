#!/usr/bin/env python3
# Clock-crossing routed-delay check

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clocks as clock_table  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]

# Crossing methods, and whether logic may sit before the first stage
METHODS = {
    "gray": False,
    "sync2": False,
    "margin": False,
    "held": True,
    "reset": True,
}


class Row:
    def __init__(self, number, row):
        self.number = number
        self.from_clock = row["from_clock"].strip()
        self.to_clock = row["to_clock"].strip()
        self.method = row["method"].strip()
        self.source = re.compile(row["source_pattern"].strip() or ".")
        self.sink = re.compile(row["sink_pattern"].strip())
        self.text = f"row {number} ({self.from_clock} -> {self.to_clock}, {self.method}, {row['sink_pattern'].strip()})"
        self.matches = []


def load_rows(path):
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), start=2):
            if row["from_clock"].startswith("#"):
                continue
            if row["method"].strip() not in METHODS:
                raise ValueError(f"{path}:{number}: unknown method {row['method']!r}")
            rows.append(Row(number, row))
    if not rows:
        raise ValueError(f"{path} lists no crossing")
    return rows


def bound_of(row, clocks):
    """Routed-delay bound of a crossing: one period of the faster clock, or two destination periods for held data."""
    source, sink = clocks[row.from_clock], clocks[row.to_clock]
    if row.method == "held":
        # Held data is sampled only after its qualifying signal has passed a two-flop synchronizer
        return 2.0 * sink.period_ns
    return min(source.period_ns, sink.period_ns)


def allowances(report):
    """Largest flip-flop clock-to-out and LUT or carry delay in nextpnr's own reported paths."""
    segments = [s for p in report.get("critical_paths", []) for s in p.get("path", [])]

    # Crossing paths start at a register and pass only slice logic, so RAM and multiplier delays are left out
    clock_to_q = [s["delay"] for s in segments if s.get("type") == "clk-to-q" and s["from"].get("port") == "Q"]
    logic = [s["delay"] for s in segments if s.get("type") == "logic" and s["to"].get("port") in ("F", "FCO", "OFX0", "OFX1")]
    if not clock_to_q or not logic:
        return None
    return max(clock_to_q), max(logic)


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design against the crossing table.")
    parser.add_argument("crossings", help="JSON written by flow/crossings_dump.py after routing")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON of the same run")
    parser.add_argument("--table", default=str(ROOT / "constraints" / "crossings.csv"))
    parser.add_argument("--clocks", default=str(clock_table.TABLE))
    parser.add_argument("--markdown", help="write the result table for a run record")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"  FAIL {message}", flush=True)

    print(f"cdc: reading {args.table} and {args.crossings}", flush=True)
    try:
        rows = load_rows(args.table)
        clocks = {c.name: c for c in clock_table.load(args.clocks)}
        dump = json.loads(Path(args.crossings).read_text())
        report = json.loads(Path(args.report).read_text())
    except (OSError, ValueError, KeyError) as error:
        print(f"cdc: FAIL cannot read inputs: {error}", flush=True)
        return 1
    sources = dump.get("clock_sources", {})
    if not dump.get("registers"):
        print("cdc: FAIL the dump lists no register, so the routed design was not read", flush=True)
        return 1

    extra = allowances(report)
    if extra is None:
        print("cdc: FAIL nextpnr's report has no clock-to-out or logic delay to add to the routed delays", flush=True)
        return 1
    clock_to_q, lut = extra
    print(f"cdc: adding clock-to-out {clock_to_q:.3f} ns and {lut:.3f} ns per logic level from the report", flush=True)

    for row in rows:
        for name in (row.from_clock, row.to_clock):
            if name not in clocks:
                fail(f"{row.text} names clock {name}, which is not in {args.clocks}")

    # Match every routed crossing to a table row
    unlisted = defaultdict(list)
    for crossing in dump.get("crossings", []):
        source_clock = clock_table.resolve(list(clocks.values()), crossing["from_clock"], sources)
        sink_clock = clock_table.resolve(list(clocks.values()), crossing["to_clock"], sources)
        if source_clock is None or sink_clock is None:
            fail(f"clock net {crossing['from_clock']} or {crossing['to_clock']} matches no single clock")
            continue
        crossing["from"] = source_clock.name
        crossing["to"] = sink_clock.name
        crossing["delay"] = crossing["route_delay_ns"] + clock_to_q + lut * crossing["logic_levels"]
        # Patterns see the cell name and its RTL line, because yosys often names a register after a net it drives
        sink_text = f"{crossing['sink']} {crossing.get('sink_src', '')}"
        source_text = f"{crossing['source']} {crossing.get('source_src', '')}"
        owner = [r for r in rows if r.from_clock == source_clock.name and r.to_clock == sink_clock.name
                 and r.sink.search(sink_text) and r.source.search(source_text)]
        if not owner:
            unlisted[(source_clock.name, sink_clock.name)].append(crossing)
            continue
        owner[0].matches.append(crossing)

    for (source, sink), found in sorted(unlisted.items()):
        example = found[0]
        fail(f"{len(found)} crossing(s) {source} -> {sink} are in no table row, for example {example['source']} "
             f"({example.get('source_src', '')}) -> {example['sink']}.{example['port']} ({example.get('sink_src', '')})")

    # Bound each listed crossing
    results = []
    print("cdc: crossings", flush=True)
    for row in rows:
        if row.from_clock not in clocks or row.to_clock not in clocks:
            continue
        bound = bound_of(row, clocks)
        if not row.matches:
            fail(f"{row.text} matches no crossing in the routed design")
            results.append((row, 0, None, bound, "FAIL"))
            continue
        worst = max(row.matches, key=lambda c: c["delay"])
        status = "pass"
        if worst["delay"] > bound:
            status = "FAIL"
            fail(f"{row.text}: {worst['delay']:.2f} ns into {worst['sink']} exceeds the {bound:.2f} ns bound")
        with_logic = [c for c in row.matches if c["logic_levels"] > 0]
        if with_logic and not METHODS[row.method]:
            status = "FAIL"
            fail(f"{row.text}: {len(with_logic)} input(s) pass through logic before the first stage, "
                 f"for example {with_logic[0]['source']} -> {with_logic[0]['sink']}")
        results.append((row, len(row.matches), worst, bound, status))
        print(f"  {row.text}: {len(row.matches)} inputs, worst {worst['delay']:.2f} ns of {bound:.2f} ns  {status}", flush=True)

    # nextpnr's own worst path of every clock pair must meet the bound of the row that owns its end
    print("cdc: nextpnr cross-domain paths", flush=True)
    pairs = set((c["from"], c["to"]) for row in rows for c in row.matches)
    owners = {c["sink"]: row for row in rows for c in row.matches}
    reported = set()
    for path in report.get("critical_paths", []):
        start = clock_table.resolve(list(clocks.values()), path["from"].split(" ", 1)[-1], sources)
        end = clock_table.resolve(list(clocks.values()), path["to"].split(" ", 1)[-1], sources)
        if start is None or end is None or start.name == end.name:
            continue
        reported.add((start.name, end.name))
        delay = sum(s["delay"] for s in path["path"] if s.get("type") != "clk-skew")
        endpoint = path["path"][-1]["to"]["cell"]
        row = owners.get(endpoint)
        if row is None:
            fail(f"nextpnr's worst path {start.name} -> {end.name} ends at {endpoint}, which no table row owns")
            continue
        bound = bound_of(row, clocks)
        status = "pass" if delay <= bound else "FAIL"
        print(f"  {start.name} -> {end.name}: worst path {delay:.2f} ns into {endpoint} ({row.method}), "
              f"bound {bound:.2f} ns  {status}", flush=True)
        if delay > bound:
            fail(f"nextpnr's worst path {start.name} -> {end.name} is {delay:.2f} ns, over {bound:.2f} ns")
    for pair in sorted(pairs - reported):
        fail(f"nextpnr reports no cross-domain path for {pair[0]} -> {pair[1]}, so it cannot be bounded from its report")

    if args.markdown:
        lines = ["| From | To | Method | First stage | Inputs | Worst (ns) | Bound (ns) | Result |",
                 "|---|---|---|---|---:|---:|---:|---|"]
        for row, count, worst, bound, status in results:
            delay = f"{worst['delay']:.2f}" if worst else "none"
            pattern = row.sink.pattern.replace("|", "\\|")
            lines.append(f"| {row.from_clock} | {row.to_clock} | {row.method} | `{pattern}` | {count} | "
                         f"{delay} | {bound:.2f} | {status} |")
        Path(args.markdown).write_text("\n".join(lines) + "\n")

    print(f"cdc: {len(rows)} table rows, {sum(len(r.matches) for r in rows)} routed inputs, {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
