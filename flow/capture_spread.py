#!/usr/bin/env python3
# Epoch capture spread from the routed SDF

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clocks as clock_table  # noqa: E402
from hold_check import INTERCONNECT, IOPATH, TIMESCALE, TRIPLE, split_pin, unescape, values  # noqa: E402

ROOT = Path(__file__).resolve().parents[1]
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+"
                       + TRIPLE + r"\s+" + TRIPLE + r"\s*\)")
CELL = re.compile(r"^\s*\(CELLTYPE\s+\"([^\"]+)\"\)\s*\(INSTANCE\s+([^)\s]*)\)(.*)", re.S)
COLUMNS = ["receiver", "clock", "reference_clock", "sink_pattern", "inputs", "capture_tenths",
           "jitter_ns", "duty_ns", "clock_skew_ns"]


class Receiver:
    def __init__(self, number, row):
        missing = [c for c in COLUMNS if not (row.get(c) or "").strip()]
        if missing:
            raise ValueError(f"row {number} has no {', '.join(missing)}")
        self.name = row["receiver"].strip()
        self.clock = row["clock"].strip()
        self.reference_clock = row["reference_clock"].strip()
        self.sink = re.compile(row["sink_pattern"].strip())
        self.inputs = int(row["inputs"])
        self.capture_tenths = int(row["capture_tenths"])
        self.jitter_ns = float(row["jitter_ns"])
        self.duty_ns = float(row["duty_ns"])
        self.clock_skew_ns = float(row["clock_skew_ns"])


def load_table(path):
    with open(path, newline="") as handle:
        rows = [Receiver(n, r) for n, r in enumerate(csv.DictReader(handle), start=2)
                if not r["receiver"].startswith("#")]
    if not rows:
        raise ValueError(f"{path} lists no receiver")
    return rows


def parse_sdf(path):
    """Interconnect delays by sink pin, clock-to-out arcs and setup and hold of each data pin, in ns."""
    text = Path(path).read_text()
    scale_match = TIMESCALE.search(text)
    if not scale_match:
        raise ValueError("SDF has no TIMESCALE")
    scale = float(scale_match.group(1)) * (1e-3 if scale_match.group(2) == "ps" else 1.0)

    driver = {}
    for m in INTERCONNECT.finditer(text):
        low, high = values(m.groups()[2:])
        driver[split_pin(m.group(2))] = (split_pin(m.group(1)), low * scale, high * scale)

    clock_to_q = {}
    window = {}
    for chunk in re.split(r"\(CELL\b", text)[1:]:
        m = CELL.match(chunk)
        if not m:
            continue
        instance, body = unescape(m.group(2)), m.group(3)
        for arc in IOPATH.finditer(body):
            if arc.group(1) == "CLK" and arc.group(2) == "Q":
                low, high = values(arc.groups()[2:])
                clock_to_q[instance] = (low * scale, high * scale)
        for check in SETUPHOLD.finditer(body):
            _, setup = values(check.groups()[3:6])
            _, hold = values(check.groups()[6:9])
            key = (instance, check.group(1))
            old = window.get(key, (0.0, 0.0))
            window[key] = (max(old[0], setup * scale), max(old[1], hold * scale))
    if not driver or not clock_to_q:
        raise ValueError("SDF has no interconnect or no register clock-to-out arc")
    return driver, clock_to_q, window


def main():
    parser = argparse.ArgumentParser(description="Bound the spread of the reference bits into each receiver's capture flops.")
    parser.add_argument("sdf", help="routed SDF written by nextpnr")
    parser.add_argument("--crossings", required=True, help="JSON written by flow/crossings_dump.py in the same run")
    parser.add_argument("--table", default=str(ROOT / "constraints" / "capture_spread.csv"))
    parser.add_argument("--clocks", default=str(clock_table.TABLE))
    parser.add_argument("--markdown", help="write the result table for a run record")
    args = parser.parse_args()

    print(f"spread: reading {args.table}, {args.crossings} and {args.sdf}", flush=True)
    try:
        receivers = load_table(args.table)
        clocks = {c.name: c for c in clock_table.load(args.clocks)}
        dump = json.loads(Path(args.crossings).read_text())
        driver, clock_to_q, window = parse_sdf(args.sdf)
    except (OSError, ValueError, KeyError) as error:
        print(f"spread: FAIL cannot read inputs: {error}", flush=True)
        return 1
    sources = dump.get("clock_sources", {})

    failures = []
    results = []
    for receiver in receivers:
        if receiver.clock not in clocks or receiver.reference_clock not in clocks:
            failures.append(f"{receiver.name} names a clock that is not in {args.clocks}")
            print(f"  FAIL {failures[-1]}", flush=True)
            continue

        # Capture flops of this receiver fed from the reference clock
        inputs = []
        for crossing in dump.get("crossings", []):
            source_clock = clock_table.resolve(list(clocks.values()), crossing["from_clock"], sources)
            sink_clock = clock_table.resolve(list(clocks.values()), crossing["to_clock"], sources)
            text = f"{crossing['sink']} {crossing.get('sink_src', '')}"
            if (source_clock and sink_clock and source_clock.name == receiver.reference_clock
                    and sink_clock.name == receiver.clock and receiver.sink.search(text)):
                inputs.append(crossing)

        # Arrival of each bit relative to its own capture clock pin, earliest and latest
        arrivals = []
        problems = []
        setup_hold = 0.0
        for crossing in inputs:
            sink = (crossing["sink"], crossing["port"])
            if crossing.get("logic_levels", 0):
                problems.append(f"{crossing['sink']}.{crossing['port']} has logic before it")
                continue
            route = driver.get(sink)
            clock = driver.get((crossing["sink"], "CLK"))
            if route is None or clock is None:
                problems.append(f"the SDF has no route into {crossing['sink']}.{crossing['port']} or its clock")
                continue
            (launch, launch_pin), route_low, route_high = route
            launch_clock = driver.get((launch, "CLK"))
            if launch_pin != "Q" or launch not in clock_to_q or launch_clock is None:
                problems.append(f"{crossing['sink']}.{crossing['port']} is not driven by a register output")
                continue
            q_low, q_high = clock_to_q[launch]
            early = launch_clock[1] + q_low + route_low - clock[2]
            late = launch_clock[2] + q_high + route_high - clock[1]
            if sink not in window:
                problems.append(f"the SDF has no setup or hold check on {crossing['sink']}.{crossing['port']}")
                continue
            setup_hold = max(setup_hold, sum(window[sink]))
            arrivals.append((early, late, crossing["sink"], launch))
        if len(inputs) != receiver.inputs:
            problems.append(f"{len(inputs)} capture inputs found where the table expects {receiver.inputs}")
        for problem in problems:
            failures.append(f"{receiver.name}: {problem}")
            print(f"  FAIL {failures[-1]}", flush=True)
        if not arrivals:
            results.append((receiver, None, None, None, None, "FAIL"))
            continue

        earliest = min(arrivals)
        latest = max(arrivals, key=lambda a: a[1])
        spread = latest[1] - earliest[0]
        period = clocks[receiver.clock].period_ns
        margin = receiver.capture_tenths / 10.0 * period
        bound = margin - setup_hold - receiver.jitter_ns - receiver.duty_ns - receiver.clock_skew_ns
        status = "pass" if spread <= bound and not problems else "FAIL"
        if spread > bound:
            failures.append(f"{receiver.name}: spread {spread:.3f} ns exceeds the {bound:.3f} ns bound "
                            f"(earliest {earliest[2]}, latest {latest[2]})")
            print(f"  FAIL {failures[-1]}", flush=True)
        print(f"  {receiver.name}: {len(arrivals)} capture inputs, arrival {earliest[0]:.3f} to {latest[1]:.3f} ns, "
              f"spread {spread:.3f} ns, bound {bound:.3f} ns ({margin:.3f} ns capture margin less "
              f"{setup_hold:.3f} setup and hold, {receiver.jitter_ns:.2f} jitter, {receiver.duty_ns:.2f} duty cycle, "
              f"{receiver.clock_skew_ns:.2f} clock skew)  {status}", flush=True)
        results.append((receiver, len(arrivals), spread, margin, bound, status))

    if args.markdown:
        lines = ["| Receiver | Capture inputs | Spread (ns) | Capture margin (ns) | Bound (ns) | Result |",
                 "|---|---:|---:|---:|---:|---|"]
        for receiver, count, spread, margin, bound, status in results:
            figures = [f"{v:.3f}" if v is not None else "none" for v in (spread, margin, bound)]
            lines.append(f"| {receiver.name} | {count or 0} | {' | '.join(figures)} | {status} |")
        Path(args.markdown).write_text("\n".join(lines) + "\n")

    print(f"spread: {len(receivers)} receivers, {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
