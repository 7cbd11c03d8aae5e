#!/usr/bin/env python3
# I/O cell registers of the SDRAM pins, from nextpnr's routed netlist

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Check that every output, output enable and input of the "
                                     "matching pins passes through a register in the pin's I/O cell.")
    parser.add_argument("routed", help="routed netlist written by nextpnr --write")
    parser.add_argument("--ports", required=True, help="regular expression of the port names")
    parser.add_argument("--json", help="write the findings here")
    args = parser.parse_args()

    try:
        with open(args.routed) as handle:
            design = json.load(handle)
        module = next(iter(design["modules"].values()))
        cells = module["cells"]
        netnames = module["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"io_registers: FAIL cannot read {args.routed}: {error}")

    # Name each net bit, and find the cell input each bit reaches
    bit_name = {}
    for name, info in netnames.items():
        for bit in info["bits"]:
            if isinstance(bit, int):
                bit_name.setdefault(bit, name)
    drivers, loads = {}, {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, cell["type"], port)
                else:
                    loads.setdefault(bit, []).append((name, cell["type"], port))

    def bit_of(cell, port):
        bits = cell["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    io_logic = ("IOLOGIC", "SIOLOGIC")
    pattern = re.compile(args.ports)
    findings = {}
    failed = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = bit_of(cell, "B")
        port = bit_name.get(pad, name)
        if not pattern.search(port):
            continue
        roles = {}

        # Output data and output enable
        for role, io_port, fabric_port in (("data", "IOLDO", "I"), ("enable", "IOLTO", "T")):
            io_bit, fabric_bit = bit_of(cell, io_port), bit_of(cell, fabric_port)
            if io_bit is not None and drivers.get(io_bit, (None, None))[1] in io_logic:
                roles[role] = "I/O cell"
            elif fabric_bit is not None:
                roles[role] = f"fabric ({drivers.get(fabric_bit, ('undriven', '', ''))[0]})"
                failed.append(f"{port} {role}")

        # Input capture
        output = bit_of(cell, "O")
        if output is not None:
            users = loads.get(output, [])
            registered = [user for user in users if user[1] in io_logic and user[2] == "PADDI"]
            if registered and bit_of(cells[registered[0][0]], "INFF") is not None:
                roles["input"] = "I/O cell"
            elif users:
                roles["input"] = "fabric"
                failed.append(f"{port} input")
        findings[port] = roles
        print(f"  {port:16s} " + ", ".join(f"{role} {where}" for role, where in roles.items()), flush=True)

    if not findings:
        print(f"io_registers: FAIL no pin of {args.routed} matches {args.ports}", flush=True)
        sys.exit(1)
    counts = {role: sum(1 for roles in findings.values() if roles.get(role) == "I/O cell")
              for role in ("data", "enable", "input")}
    print(f"io_registers: {len(findings)} pins, registers in I/O cells: {counts['data']} outputs, "
          f"{counts['enable']} output enables, {counts['input']} inputs", flush=True)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"routed": args.routed, "ports": args.ports, "counts": counts, "fabric": failed,
                       "pins": findings}, handle, indent=1)
    if failed:
        print(f"io_registers: FAIL {len(failed)} paths leave or enter the fabric: {', '.join(failed[:8])}", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
