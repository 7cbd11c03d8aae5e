#!/usr/bin/env python3
# Clock constraints against the clock table

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clocks as clock_table  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
STATEMENT = re.compile(r'^(FREQUENCY|PERIOD)\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ|HZ|NS|US)\s*(HOLD_MARGIN.*)?$', re.I)
SCALE = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}


def read_constraints(paths):
    found = {}
    problems = []
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"#.*", "", text)
        text = re.sub(r"//.*", "", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not re.match(r"^(FREQUENCY|PERIOD)\b", statement, re.I):
                continue
            match = STATEMENT.match(statement)
            if not match:
                problems.append(f"{path}: cannot parse '{statement}'")
                continue
            value, unit = float(match.group(4)), match.group(5).upper()
            mhz = value * SCALE[unit] if unit in SCALE else 1000.0 / (value * (1000.0 if unit == "US" else 1.0))
            name = match.group(3)
            if name in found:
                problems.append(f"{path}: {name} is constrained twice")
            found[name] = mhz
    return found, problems


def main():
    parser = argparse.ArgumentParser(description="Check the LPF clock constraints against the clock table.")
    parser.add_argument("lpf", nargs="*", default=None)
    parser.add_argument("--clocks", default=str(clock_table.TABLE))
    args = parser.parse_args()

    paths = args.lpf or sorted(str(p) for p in (ROOT / "constraints").glob("*.lpf"))
    if not paths:
        print("clock_check: FAIL no LPF file in constraints/", flush=True)
        return 1
    print(f"clock_check: {', '.join(paths)}", flush=True)
    try:
        clocks = clock_table.load(args.clocks)
        constraints, problems = read_constraints(paths)
    except (OSError, ValueError, KeyError) as error:
        print(f"clock_check: FAIL cannot read inputs: {error}", flush=True)
        return 1

    failures = list(problems)
    for clock in clocks:
        if not clock.constraint:
            print(f"  {clock.name:12s} {clock.mhz:8.3f} MHz, derived by nextpnr from its PLL", flush=True)
            continue
        mhz = constraints.get(clock.constraint)
        if mhz is None:
            failures.append(f"{clock.name} has no FREQUENCY or PERIOD constraint on '{clock.constraint}'")
            continue
        status = "ok" if mhz >= clock.mhz - 0.001 else "BELOW TARGET"
        print(f"  {clock.name:12s} {clock.mhz:8.3f} MHz, constrained to {mhz:8.3f} MHz on '{clock.constraint}'  {status}", flush=True)
        if status != "ok":
            failures.append(f"{clock.name} is constrained to {mhz:.3f} MHz, below its {clock.mhz:.3f} MHz")

    known = {c.constraint for c in clocks}
    for name in sorted(set(constraints) - known):
        failures.append(f"'{name}' is constrained but is in no row of {args.clocks}")

    for failure in failures:
        print(f"  FAIL {failure}", flush=True)
    print(f"clock_check: {len(clocks)} clocks, {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
