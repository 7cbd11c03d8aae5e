#!/usr/bin/env python3
# Column spread of each unit in a placement

import argparse
import json
import re
import sys

UNITS = [
    ("L1 band and control", "u_engine.g_band[0]."),
    ("L2 band and control", "u_engine.g_band[1]."),
    ("Snapshot array", "u_engine.u_snapshots."),
    ("Correlator", "u_engine.u_correlator."),
    ("Scheduler", "u_engine.u_scheduler."),
    ("Register file", "u_engine.u_registers."),
    ("Trace", "u_trace."),
    ("Host bridge", "u_host_bridge."),
    ("L1 receiver and speed bridge", "g_band[0]."),
    ("L2 receiver and speed bridge", "g_band[1]."),
]
# Cells that the packer named ($nextpnr_...) and top-level logic fall in Other
OTHER = "Other"
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
RAM = "DP16KD"
BEL = re.compile(r"^X(\d+)/Y(\d+)/\S+$")
# Columns X96 and up are the right quarter of the LFE5U-85F
RIGHT_QUARTER = 96


def fail(message):
    print(f"placement_spread: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def progress(message):
    print(f"placement_spread: {message}", file=sys.stderr, flush=True)


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return OTHER


def percentile(values, share):
    # Nearest rank
    rank = max(1, -(-len(values) * share // 100))
    return values[int(rank) - 1]


def read_cells(path):
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not modules:
        fail(f"{path} has no module")
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    cells = tops[0].get("cells", {})
    if not cells:
        fail(f"{path} has no cell")

    # Every cell must carry its site, so an unplaced netlist fails here
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel) if isinstance(bel, str) else None
        if match is None:
            fail(f"cell {name} ({cell.get('type')}) has no parsable site: {bel!r}")
        placed.append((unit_of(name), cell.get("type"), int(match.group(1)), int(match.group(2))))
    progress(f"{len(placed)} cells placed")
    return placed


def rows_for(placed, kinds):
    by_unit = {}
    for unit, kind, x, y in placed:
        if kind in kinds:
            by_unit.setdefault(unit, []).append((x, y))
    lines = ["| Unit | Cells | X 5% | X 50% | X 95% | X max | Y 50% | X96 and up |",
             "|---|---:|---:|---:|---:|---:|---:|---:|"]
    order = [unit for unit, _ in UNITS] + [OTHER]
    every = [xy for unit in order for xy in by_unit.get(unit, [])]
    for unit, sites in [(unit, by_unit.get(unit, [])) for unit in order] + [("All", every)]:
        if not sites:
            continue
        xs = sorted(x for x, _ in sites)
        ys = sorted(y for _, y in sites)
        right = sum(x >= RIGHT_QUARTER for x in xs) / len(xs)
        label = f"**{unit}**" if unit == "All" else unit
        lines.append(f"| {label} | {len(xs):,} | {percentile(xs, 5)} | {percentile(xs, 50)} | {percentile(xs, 95)} "
                     f"| {xs[-1]} | {percentile(ys, 50)} | {100 * right:.1f}% |")
    return lines


def summary_row(label, placed):
    row = [label]
    for unit in ("All", "L1 band and control", "L2 band and control", "Correlator"):
        xs = sorted(x for u, kind, x, _ in placed if kind in LOGIC and (unit == "All" or u == unit))
        if not xs:
            row.append("no cell")
            continue
        row.append(f"{percentile(xs, 50)} / {percentile(xs, 95)} / {100 * sum(x >= RIGHT_QUARTER for x in xs) / len(xs):.1f}%")
    return "| " + " | ".join(row) + " |"


def main():
    parser = argparse.ArgumentParser(description="Column spread of each unit in placed or routed nextpnr netlists.")
    parser.add_argument("netlists", nargs="+", help="nextpnr --write JSON files")
    parser.add_argument("--labels", nargs="*", help="heading of each netlist, in order (default: the path)")
    parser.add_argument("--summary", action="store_true",
                        help="one row per netlist: X 50%%, X 95%% and share from X96 of the logic of the whole design, each band and the correlator")
    args = parser.parse_args()
    labels = args.labels or args.netlists
    if len(labels) != len(args.netlists):
        fail(f"{len(labels)} labels for {len(args.netlists)} netlists")

    if args.summary:
        print("| Placement | All logic | L1 band | L2 band | Correlator |\n|---|---|---|---|---|")
    for path, label in zip(args.netlists, labels):
        placed = read_cells(path)
        logic = sum(kind in LOGIC for _, kind, _, _ in placed)
        rams = sum(kind == RAM for _, kind, _, _ in placed)
        if not logic or not rams:
            fail(f"{path} holds {logic} logic cells and {rams} block RAMs")
        progress(f"{label}: {logic} logic cells and {rams} block RAMs")
        if args.summary:
            print(summary_row(label, placed), flush=True)
            continue
        print(f"## {label}\n")
        print(f"Logic cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW), {logic:,} in all:\n")
        print("\n".join(rows_for(placed, LOGIC)) + "\n")
        print(f"Block RAMs (DP16KD), {rams} in all:\n")
        print("\n".join(rows_for(placed, {RAM})) + "\n", flush=True)


if __name__ == "__main__":
    main()
