#!/usr/bin/env python3
"""Planted netlist fault"""

import argparse
import re
import sys
from pathlib import Path


def escaped(net):
    """The net as write_verilog names it: an escaped identifier, a space, then the bit select."""
    match = re.fullmatch(r"(.+?)(\[\d+\])?", net)
    name, bit = match.group(1), match.group(2)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name + (bit or "")
    return "\\" + name + " " + (bit or "")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Invert the data input of the flip-flop that drives one net.")
    parser.add_argument("netlist", help="Verilog netlist from write_verilog")
    parser.add_argument("output", help="faulty copy to write")
    parser.add_argument("--net", required=True, help="flip-flop output, e.g. u_engine.u_correlator.peak[0]")
    args = parser.parse_args(argv)

    lines = Path(args.netlist).read_text().splitlines(keepends=True)
    target = ".Q({})".format(escaped(args.net))

    # Find the flip-flop whose Q is the net
    hits = [k for k, line in enumerate(lines) if line.strip().rstrip(",") == target]
    if len(hits) != 1:
        sys.exit("plant_fault: FAILED, {} flip-flops drive {}".format(len(hits), args.net))
    start = hits[0]
    while start > 0 and not lines[start].startswith("  TRELLIS_FF"):
        if lines[start].startswith("  );") or lines[start].startswith("  assign"):
            sys.exit("plant_fault: FAILED, {} is not driven by a TRELLIS_FF".format(args.net))
        start -= 1
    end = hits[0]
    while not lines[end].startswith("  );"):
        end += 1

    # Invert its data input
    changed = 0
    for k in range(start, end):
        match = re.fullmatch(r"(\s*\.DI\()(.*)(\),?\n)", lines[k])
        if match:
            lines[k] = "{}~({}){}".format(match.group(1), match.group(2), match.group(3))
            changed += 1
    if changed != 1:
        sys.exit("plant_fault: FAILED, the flip-flop driving {} has {} DI connections".format(args.net, changed))

    Path(args.output).write_text("".join(lines))
    name = next(line for line in lines[start:end + 1] if line.startswith("  ) ") or line.startswith("  ) \\"))
    print("plant_fault: inverted DI of{} which drives {}".format(name.strip()[1:].rstrip(" (\n"), args.net))
    return 0


if __name__ == "__main__":
    sys.exit(main())
