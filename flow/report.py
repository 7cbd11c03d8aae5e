#!/usr/bin/env python3
# Place-and-route report check

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clocks as clock_table  # noqa: E402

UTILIZATION_KEYS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO", "DCCA"]
LOG_UTILIZATION = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
LOG_FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")


class Findings:
    def __init__(self):
        self.failures = []
        self.unchecked = []

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL {message}", flush=True)

    def skip(self, message):
        self.unchecked.append(message)
        print(f"  UNCHECKED {message}", flush=True)


def read_log(path, findings):
    """Utilization and final Fmax lines of a nextpnr log."""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        findings.fail(f"cannot read log {path}: {error}")
        return {}, {}
    if not any(line.startswith("Info: Program finished normally.") for line in lines):
        findings.fail("nextpnr log does not end with 'Program finished normally'")

    utilization = {}
    starts = [i for i, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        findings.fail("log has no 'Device utilisation' section")
    else:
        for line in lines[starts[-1] + 1:]:
            if not line.strip() or line.strip() == "Info:":
                break
            match = LOG_UTILIZATION.match(line.replace("\t", " ").rstrip())
            if not match:
                findings.fail(f"cannot parse utilisation line: {line.strip()}")
                continue
            utilization[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    # The last block of Fmax lines follows routing
    fmax = {}
    for line in lines:
        if "Max frequency for clock" not in line:
            continue
        match = LOG_FMAX.match(line.strip())
        if not match:
            findings.fail(f"cannot parse Fmax line: {line.strip()}")
            continue
        fmax[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not fmax:
        findings.fail("log has no 'Max frequency for clock' lines")
    return utilization, fmax


def path_summary(path):
    segments = path.get("path")
    if not isinstance(segments, list) or not segments:
        return None
    total = sum(s["delay"] for s in segments if s.get("type") != "clk-skew")
    start = segments[0]["from"]["cell"]
    end = segments[-1]["to"]["cell"]
    levels = sum(1 for s in segments if s.get("type") == "logic")
    routing = sum(s["delay"] for s in segments if s.get("type") == "routing")
    return {"from": path["from"], "to": path["to"], "delay": total, "start": start, "end": end,
            "levels": levels, "routing": routing, "segments": segments}


def check(args):
    findings = Findings()
    print(f"report: checking {args.report}", flush=True)
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, json.JSONDecodeError) as error:
        findings.fail(f"cannot read report {args.report}: {error}")
        return findings, None

    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            findings.fail(f"report has no '{section}' section")
    if findings.failures:
        return findings, None

    # Utilization
    print("report: utilization", flush=True)
    utilization = {}
    for key in UTILIZATION_KEYS:
        entry = report["utilization"].get(key)
        if not isinstance(entry, dict) or "used" not in entry or "available" not in entry:
            findings.fail(f"utilization has no entry for {key}")
            continue
        utilization[key] = (int(entry["used"]), int(entry["available"]))
        used, available = utilization[key]
        print(f"  {key:14s} {used:7,} of {available:7,} ({100.0 * used / available:5.1f} %)", flush=True)
        if used > available:
            findings.fail(f"{key} over capacity")

    log_utilization, log_fmax = read_log(args.log, findings) if args.log else ({}, {})
    for key, (used, available) in utilization.items():
        if args.log and log_utilization.get(key, (used, available)) != (used, available):
            findings.fail(f"log and report disagree on {key}: {log_utilization[key]} against {(used, available)}")

    # Clocks against the specification's frequencies
    print("report: clocks", flush=True)
    try:
        clocks = clock_table.load(args.clocks)
    except (OSError, ValueError, KeyError) as error:
        findings.fail(f"cannot read clock table {args.clocks}: {error}")
        clocks = []
    sources = {}
    if not args.sources:
        findings.fail("no clock source map given (--sources, written by flow/crossings_dump.py)")
    else:
        try:
            sources = json.loads(Path(args.sources).read_text())["clock_sources"]
        except (OSError, ValueError, KeyError) as error:
            findings.fail(f"cannot read clock sources from {args.sources}: {error}")
    seen = {}
    results = []
    for net, entry in sorted(report["fmax"].items()):
        try:
            achieved = float(entry["achieved"])
            constraint = float(entry["constraint"])
        except (KeyError, TypeError, ValueError):
            findings.fail(f"cannot parse Fmax entry for {net}")
            continue
        clock = clock_table.resolve(clocks, net, sources)
        if clock is None:
            findings.fail(f"clock net {net} (source {sources.get(net, 'unknown')}) is no single clock of {args.clocks}")
            continue
        if clock.name in seen:
            findings.fail(f"clock {clock.name} matches two nets, {seen[clock.name]} and {net}")
        seen[clock.name] = net
        status = "met" if achieved >= constraint and constraint >= clock.mhz - 0.01 else "MISSED"
        results.append((clock.name, net, clock.mhz, constraint, achieved, status))
        print(f"  {clock.name:12s} target {clock.mhz:7.2f} MHz, constraint {constraint:7.2f} MHz, "
              f"achieved {achieved:7.2f} MHz  {status}", flush=True)
        if constraint < clock.mhz - 0.01:
            findings.fail(f"{clock.name} is constrained to {constraint:.2f} MHz, below its {clock.mhz:.2f} MHz")
        if achieved < constraint:
            findings.fail(f"{clock.name} reaches {achieved:.2f} MHz against {constraint:.2f} MHz")
        if args.log:
            logged = log_fmax.get(net)
            if logged is None:
                findings.fail(f"log has no Fmax line for {net}")
            elif abs(logged[0] - achieved) > 0.01:
                findings.fail(f"log and report disagree on the Fmax of {net}")
    for clock in clocks:
        if clock.name in seen:
            continue
        if clock.required:
            findings.fail(f"clock {clock.name} has no timing result (no paths, or not in the design)")
        else:
            print(f"  {clock.name:12s} target {clock.mhz:7.2f} MHz, no register paths in this release", flush=True)

    # Worst paths
    print("report: worst paths", flush=True)
    paths = [path_summary(p) for p in report["critical_paths"]]
    if not paths or any(p is None for p in paths):
        findings.fail("critical_paths is empty or has a path without segments")
        paths = [p for p in paths if p]
    paths.sort(key=lambda p: -p["delay"])
    for path in paths:
        print(f"  {path['delay']:6.2f} ns  {path['from']} -> {path['to']}  "
              f"({path['levels']} logic levels, {path['routing']:.2f} ns routing)", flush=True)

    # Hold, from flow/hold_check.py on the routed SDF, since nextpnr-ecp5 prints no hold analysis
    print("report: hold", flush=True)
    hold = None
    if not args.hold:
        findings.skip("hold: no hold result given (flow/hold_check.py --json)")
    else:
        try:
            hold = json.loads(Path(args.hold).read_text())
            for clock, entry in sorted(hold["clocks"].items()):
                print(f"  {clock}: worst hold slack {entry['worst_slack_ns']:.3f} ns over {entry['endpoints']} endpoints, "
                      f"{entry['violations']} violations", flush=True)
            if hold["violations"]:
                findings.fail(f"{hold['violations']} hold violations")
            if not hold["checked"]:
                findings.fail("hold check covered no endpoint")
        except (OSError, ValueError, KeyError) as error:
            findings.fail(f"cannot read hold result {args.hold}: {error}")
            hold = None

    return findings, {"utilization": utilization, "clocks": results, "paths": paths, "hold": hold}


def markdown(data, out, title):
    lines = [f"### {title}", "", "| Resource | Used | Available | Share |", "|---|---:|---:|---:|"]
    for key, (used, available) in data["utilization"].items():
        lines.append(f"| {key} | {used:,} | {available:,} | {100.0 * used / available:.1f} % |")
    lines += ["", "| Clock | Target (MHz) | Constraint (MHz) | Fmax (MHz) | Result |", "|---|---:|---:|---:|---|"]
    for name, _, target, constraint, achieved, status in data["clocks"]:
        lines.append(f"| {name} | {target:.2f} | {constraint:.2f} | {achieved:.2f} | {status} |")
    lines += ["", "| Path | Delay (ns) | Logic levels | Routing (ns) | From | To |", "|---|---:|---:|---:|---|---|"]
    for path in data["paths"]:
        lines.append(f"| {path['from']} -> {path['to']} | {path['delay']:.2f} | {path['levels']} | "
                     f"{path['routing']:.2f} | `{path['start']}` | `{path['end']}` |")
    if data["hold"]:
        lines += ["", "| Clock source | Endpoints | Worst hold slack (ns) | Violations |", "|---|---:|---:|---:|"]
        for clock, entry in sorted(data["hold"]["clocks"].items()):
            lines.append(f"| `{clock}` | {entry['endpoints']:,} | {entry['worst_slack_ns']:.3f} | {entry['violations']} |")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check a nextpnr JSON report and log against the clock table.")
    parser.add_argument("report")
    parser.add_argument("--log", help="nextpnr log of the same run")
    parser.add_argument("--clocks", default=str(clock_table.TABLE))
    parser.add_argument("--hold", help="JSON written by flow/hold_check.py for the same run")
    parser.add_argument("--sources", help="JSON written by flow/crossings_dump.py for the same run")
    parser.add_argument("--markdown", help="write the tables for a run record")
    parser.add_argument("--title", default="Place and route")
    parser.add_argument("--record-only", action="store_true", help="print and record, exit 0 whatever was found")
    args = parser.parse_args()

    findings, data = check(args)
    if data and args.markdown:
        markdown(data, args.markdown, args.title)
    print(f"report: {len(findings.failures)} failed, {len(findings.unchecked)} unchecked", flush=True)
    if args.record_only:
        return 0
    if findings.failures:
        return 1
    return 3 if findings.unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
