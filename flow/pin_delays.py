#!/usr/bin/env python3
# Routed delays from fabric flip-flops to output pins

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_check import parse  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Clock-to-out plus routing from each fabric flip-flop to the "
                                     "I/O cell of an output pin, from nextpnr's routed SDF.")
    parser.add_argument("sdf")
    parser.add_argument("--ports", required=True, help="regular expression of the port names")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    try:
        wires, arcs, _checks, types = parse(args.sdf)
    except (OSError, ValueError) as error:
        sys.exit(f"pin_delays: FAIL cannot read {args.sdf}: {error}")

    # Arcs by sink, to walk back from the I/O cell
    into = defaultdict(list)
    for source, sinks in wires.items():
        for sink, low, high in sinks:
            into[sink].append((source, low, high))

    def launch(pin, depth=0):
        """Shortest and longest delay from a flip-flop's clock to this cell input."""
        if depth > 16:
            raise ValueError(f"more than 16 cells of logic before {pin}")
        if not into.get(pin):
            raise ValueError(f"no routed driver of {pin[0]}/{pin[1]}")
        low_total, high_total = None, None
        for (cell, port), low, high in into[pin]:
            kind = types.get(cell)
            if kind == "TRELLIS_FF":
                clock_to_out = [(a_low, a_high) for out, a_low, a_high in arcs.get((cell, "CLK"), []) if out == port]
                if not clock_to_out:
                    raise ValueError(f"{cell} has no CLK to {port} delay")
                before = (min(a for a, _ in clock_to_out), max(b for _, b in clock_to_out))
            elif kind == "TRELLIS_COMB":
                lows, highs = [], []
                for (arc_cell, arc_input), outputs in arcs.items():
                    if arc_cell != cell:
                        continue
                    for out, a_low, a_high in outputs:
                        if out == port:
                            behind_low, behind_high = launch((cell, arc_input), depth + 1)
                            lows.append(behind_low + a_low)
                            highs.append(behind_high + a_high)
                if not lows:
                    raise ValueError(f"{cell} has no delay to {port}")
                before = (min(lows), max(highs))
            else:
                raise ValueError(f"{pin[0]}/{pin[1]} is driven by a {kind} cell ({cell}), not by fabric logic")
            path_low, path_high = before[0] + low, before[1] + high
            low_total = path_low if low_total is None else min(low_total, path_low)
            high_total = path_high if high_total is None else max(high_total, path_high)
        return low_total, high_total

    pattern = re.compile(args.ports)
    figures = {}
    failed = False
    for cell, kind in sorted(types.items()):
        if kind != "TRELLIS_IO" or not cell.endswith("$tr_io"):
            continue
        port = cell[:-len("$tr_io")]
        if not pattern.search(port):
            continue
        for pin_name, role in (("I", "data"), ("T", "enable")):
            if not into.get((cell, pin_name)):
                continue
            try:
                low, high = launch((cell, pin_name))
            except ValueError as error:
                print(f"  FAIL {port} {role}: {error}", flush=True)
                failed = True
                continue
            figures.setdefault(port, {})[role] = [round(low, 3), round(high, 3)]
            print(f"  {port:16s} {role:6s} {low:6.3f} to {high:6.3f} ns", flush=True)
    if not figures:
        print(f"pin_delays: FAIL no output pin of the SDF matches {args.ports}", flush=True)
        sys.exit(1)

    every = [value for roles in figures.values() for value in roles.values()]
    low = min(value[0] for value in every)
    high = max(value[1] for value in every)
    print(f"pin_delays: {len(figures)} pins, fabric clock-to-out and routing {low:.3f} to {high:.3f} ns", flush=True)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"sdf": args.sdf, "ports": args.ports, "minimum_ns": round(low, 3),
                       "maximum_ns": round(high, 3), "pins": figures}, handle, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
