#!/usr/bin/env python3
# Synthesis utilization summary

import argparse
import json
import sys
from collections import defaultdict

# LFE5U-85F capacity
CAPACITY = {"LUT4 total": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
COLUMNS = ["LUT4 total", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]


def lut_total(counts):
    # Count each CCU2C as its two LUT4s; LUT RAM is listed on its own
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)


def row(name, counts):
    counts = dict(counts)
    counts["LUT4 total"] = lut_total(counts)
    return [name] + [counts.get(column, 0) for column in COLUMNS]


def print_table(rows):
    header = ["unit"] + COLUMNS
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    print("  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w) for i, (h, w) in enumerate(zip(header, widths))))
    for r in rows:
        print("  ".join(str(v).ljust(w) if i == 0 else f"{v:,}".rjust(w) for i, (v, w) in enumerate(zip(r, widths))))


def flat(stat, top):
    modules = stat.get("modules", {})
    key = "\\" + top
    if key not in modules:
        sys.exit(f"utilization: module {top} missing from the statistics")
    counts = modules[key].get("num_cells_by_type")
    if not counts:
        sys.exit(f"utilization: no cell counts for {top}")
    total = row(top, counts)
    print_table([total])
    print()

    # Report use against the device
    failed = False
    for column, capacity in CAPACITY.items():
        used = total[1 + COLUMNS.index(column)]
        print(f"{column:12s} {used:7,} of {capacity:,} ({100.0 * used / capacity:.1f} %)")
        failed |= used > capacity
    other = {k: v for k, v in sorted(counts.items()) if k not in COLUMNS}
    if other:
        print("other cells: " + ", ".join(f"{k} {v}" for k, v in other.items()))
    return 1 if failed else 0


def hierarchical(stat, top, expand):
    modules = stat.get("modules", {})
    if "\\" + top not in modules:
        sys.exit(f"utilization: module {top} missing from the statistics")

    # Modules are named per instance as type$top.instance.path, so the first path element names the unit
    units = defaultdict(lambda: defaultdict(int))
    for name, data in modules.items():
        name = name.lstrip("\\")
        if name == top:
            unit = "(top level)"
        elif "$" + top + "." in name:
            path = name.split("$" + top + ".", 1)[1].split(".")
            unit = ".".join(path[:2]) if path[0] in expand and len(path) > 1 else path[0]
        else:
            continue
        for cell, count in data.get("num_cells_by_type", {}).items():
            if cell.startswith("$") or "$" + top + "." in cell:
                continue
            units[unit][cell] += count
    if not units:
        sys.exit("utilization: no units found")

    rows = [row(unit, counts) for unit, counts in sorted(units.items())]
    totals = defaultdict(int)
    for counts in units.values():
        for cell, count in counts.items():
            totals[cell] += count
    print_table(rows + [row("total", totals)])
    return 0


def main():
    parser = argparse.ArgumentParser(description="Summarize a yosys stat -json file.")
    parser.add_argument("stat")
    parser.add_argument("--top", default="capraia_top")
    parser.add_argument("--hierarchy", action="store_true", help="per top-level instance, from a -noflatten run")
    parser.add_argument("--expand", action="append", default=[], help="top-level instance to list by its own instances")
    args = parser.parse_args()
    try:
        with open(args.stat) as handle:
            stat = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"utilization: cannot read {args.stat}: {error}")
    return hierarchical(stat, args.top, set(args.expand)) if args.hierarchy else flat(stat, args.top)


if __name__ == "__main__":
    sys.exit(main())
