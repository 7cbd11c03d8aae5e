#!/usr/bin/env python3
# Hold check from nextpnr's routed SDF

import argparse
import heapq
import json
import re
import sys
from collections import defaultdict

CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}
TRIPLE = r"\((-?\d+(?:\.\d+)?)?:(-?\d+(?:\.\d+)?)?:(-?\d+(?:\.\d+)?)?\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*(?:" + TRIPLE + r")?\s*\)")
CELL = re.compile(r"^\s*\(CELLTYPE\s+\"([^\"]+)\"\)\s*\(INSTANCE\s+([^)\s]*)\)(.*)", re.S)
IOPATH = re.compile(r"\(IOPATH\s+(\S+)\s+(\S+)\s+" + TRIPLE + r"\s*(?:" + TRIPLE + r")?\s*\)")
SETUPHOLD = re.compile(r"\(SETUPHOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+" + TRIPLE + r"\s+" + TRIPLE + r"\s*\)")
HOLD = re.compile(r"\(HOLD\s+\((?:posedge|negedge)\s+(\S+)\)\s+\((posedge|negedge)\s+(\S+)\)\s+" + TRIPLE + r"\s*\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # Instance names escape their own slashes, so split at the last bare one
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), text[index + 1:]
    raise ValueError(f"no pin in {text}")


def values(groups):
    numbers = [float(g) for g in groups if g not in (None, "")]
    if not numbers:
        raise ValueError("empty delay triple")
    return min(numbers), max(numbers)


def parse(path):
    text = open(path).read()
    scale_match = TIMESCALE.search(text)
    if not scale_match:
        raise ValueError("SDF has no TIMESCALE")
    scale = float(scale_match.group(1)) * (1e-3 if scale_match.group(2) == "ps" else 1.0)

    wires = defaultdict(list)
    for m in INTERCONNECT.finditer(text):
        low, high = values(m.groups()[2:])
        source, sink = split_pin(m.group(1)), split_pin(m.group(2))
        wires[source].append((sink, low * scale, high * scale))

    arcs = defaultdict(list)
    checks = []
    types = {}
    cells = 0
    for chunk in re.split(r"\(CELL\b", text)[1:]:
        m = CELL.match(chunk)
        if not m:
            continue
        cells += 1
        kind, instance, body = m.group(1), unescape(m.group(2)), m.group(3)
        types[instance] = kind
        for arc in IOPATH.finditer(body):
            low, high = values(arc.groups()[2:])
            arcs[(instance, arc.group(1))].append((arc.group(2), low * scale, high * scale))
        for check in SETUPHOLD.finditer(body):
            _, hold_high = values(check.groups()[6:9])
            checks.append((instance, check.group(1), check.group(3), hold_high * scale))
        for check in HOLD.finditer(body):
            _, hold_high = values(check.groups()[3:6])
            checks.append((instance, check.group(1), check.group(3), hold_high * scale))
    if not cells or not wires:
        raise ValueError("SDF has no cells or no interconnect")
    return wires, arcs, checks, types


def main():
    parser = argparse.ArgumentParser(description="Check hold at every clocked input of a routed design.")
    parser.add_argument("sdf")
    parser.add_argument("--json", help="write the per-clock results")
    parser.add_argument("--paths", type=int, default=5)
    args = parser.parse_args()

    print(f"hold: reading {args.sdf}", flush=True)
    try:
        wires, arcs, checks, types = parse(args.sdf)
    except (OSError, ValueError) as error:
        print(f"hold: FAIL cannot read {args.sdf}: {error}", flush=True)
        return 1
    print(f"hold: {len(types)} cells, {sum(len(v) for v in wires.values())} routed arcs, {len(checks)} hold checks", flush=True)

    # Clock arrival at every clock pin, from the net that drives it
    driver = {}
    clock_arrival = {}
    for source, sinks in wires.items():
        for sink, low, high in sinks:
            driver[sink] = (source, low, high)
            if sink[1] in CLOCK_PINS:
                clock_arrival[sink] = (source, low, high)

    # Earliest data arrival from each clock's launch pins, as a shortest-path search
    queue = []
    best = {}
    for (instance, pin), outputs in arcs.items():
        if pin not in CLOCK_PINS or (instance, pin) not in clock_arrival:
            continue
        root, low, _ = clock_arrival[(instance, pin)]
        for output, arc_low, _ in outputs:
            key = ((instance, output), root)
            arrival = low + arc_low
            if arrival < best.get(key, float("inf")):
                best[key] = arrival
                heapq.heappush(queue, (arrival, (instance, output), root))
    while queue:
        arrival, pin, root = heapq.heappop(queue)
        if arrival > best.get((pin, root), float("inf")):
            continue
        for sink, low, _ in wires.get(pin, []):
            if sink[1] in CLOCK_PINS:
                continue
            for key, value in [((sink, root), arrival + low)]:
                if value < best.get(key, float("inf")):
                    best[key] = value
                    heapq.heappush(queue, (value, sink, root))
            for output, arc_low, _ in arcs.get(sink, []):
                key = ((sink[0], output), root)
                value = arrival + low + arc_low
                if value < best.get(key, float("inf")):
                    best[key] = value
                    heapq.heappush(queue, (value, (sink[0], output), root))

    # Hold slack where launch and capture share a clock source
    strictest = {}
    for instance, data_pin, clock_pin, hold in checks:
        key = (instance, data_pin, clock_pin)
        strictest[key] = max(hold, strictest.get(key, hold))
    worst = defaultdict(list)
    checked = 0
    for (instance, data_pin, clock_pin), hold in strictest.items():
        capture = clock_arrival.get((instance, clock_pin))
        if capture is None:
            continue
        root, _, capture_high = capture
        arrival = best.get(((instance, data_pin), root))
        if arrival is None:
            continue
        checked += 1
        slack = arrival - capture_high - hold
        worst[root].append((slack, instance, data_pin, arrival, capture_high, hold))
    if not checked:
        print("hold: FAIL no register input has a same-clock path, so nothing was checked", flush=True)
        return 1

    failures = 0
    results = {}
    for root, entries in sorted(worst.items(), key=lambda item: min(item[1])[0]):
        entries.sort()
        clock = f"{root[0]}/{root[1]}"
        negative = sum(1 for e in entries if e[0] < 0)
        failures += negative
        slack = entries[0][0]
        results[clock] = {"endpoints": len(entries), "worst_slack_ns": round(slack, 3), "violations": negative,
                          "worst": [{"cell": e[1], "pin": e[2], "slack_ns": round(e[0], 3)} for e in entries[:args.paths]]}
        print(f"  {clock}: {len(entries)} endpoints, worst hold slack {slack:.3f} ns, "
              f"{negative} violations  {'pass' if negative == 0 else 'FAIL'}", flush=True)
        for e in entries[:min(args.paths, 2)]:
            print(f"      {e[0]:7.3f} ns at {e[1]}.{e[2]} (data {e[3]:.3f} ns, clock {e[4]:.3f} ns, hold {e[5]:.3f} ns)", flush=True)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"checked": checked, "violations": failures, "clocks": results}, handle, indent=1)
    print(f"hold: {checked} endpoints checked, {failures} violations", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
