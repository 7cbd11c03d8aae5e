#!/usr/bin/env python3
"""Netlist cell model check"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"(\(\*[^*]*\*\)\s*)?\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", re.S)
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
BODY = re.compile(r"\b(assign|always|always_ff|always_comb|initial)\b|\b\w+\s+(#\s*\(|\w+\s*\()")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def active_text(text, defines):
    """The text left by the conditional directives, for the given macro names."""
    kept = []
    stack = []
    for line in text.splitlines():
        match = re.match(r"\s*`(ifdef|ifndef|else|endif)\b\s*(\w*)", line)
        if match:
            directive, name = match.groups()
            if directive in ("ifdef", "ifndef"):
                stack.append((name in defines) == (directive == "ifdef"))
            elif directive == "else":
                stack[-1] = not stack[-1]
            else:
                stack.pop()
            continue
        if all(stack):
            kept.append(line)
    return "\n".join(kept)


def read_models(path, defines, seen, models):
    """Record every module of a source file and of the files it includes."""
    path = path.resolve()
    if path in seen:
        return
    seen.add(path)
    text = active_text(strip_comments(path.read_text(errors="replace")), defines)
    for match in MODULE.finditer(text):
        attributes, name, body = match.group(1) or "", match.group(2), match.group(3)
        name = name.lstrip("\\")
        blackbox = "blackbox" in attributes or not BODY.search(body.split(";", 1)[-1])
        models[name].append((path, blackbox))
    for include in INCLUDE.findall(text):
        read_models(path.parent / include, defines, seen, models)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check that every cell of a netlist has one simulation model.")
    parser.add_argument("netlist", help="Yosys JSON netlist")
    parser.add_argument("models", nargs="+", help="model sources, in the order the simulator reads them")
    parser.add_argument("--top", default="capraia_top")
    parser.add_argument("--define", action="append", default=[], help="macro that the simulator defines")
    args = parser.parse_args(argv)

    netlist = json.loads(Path(args.netlist).read_text())
    if args.top not in netlist["modules"]:
        sys.exit("cell_check: FAILED, {} holds no module {}".format(args.netlist, args.top))
    cells = collections.Counter(cell["type"] for cell in netlist["modules"][args.top]["cells"].values())

    models = collections.defaultdict(list)
    seen = set()
    for source in args.models:
        path = Path(source)
        if not path.is_file():
            sys.exit("cell_check: FAILED, no model source {}".format(source))
        read_models(path, set(args.define), seen, models)

    # Yosys drops its scope cells when it writes Verilog
    cells.pop("$scopeinfo", None)

    print("cell_check: {} cell types, {} cells in {}".format(len(cells), sum(cells.values()), args.netlist))
    faults = []
    for name, count in sorted(cells.items(), key=lambda item: -item[1]):
        found = models.get(name.lstrip("\\"), [])
        where = ", ".join("{}{}".format(path.name, " (blackbox)" if blackbox else "") for path, blackbox in found)
        print("  {:18} {:>7}  {}".format(name, count, where or "no model"))
        if not found:
            faults.append("{} has no model".format(name))
        elif len(found) > 1:
            faults.append("{} has {} definitions".format(name, len(found)))
        elif found[0][1]:
            faults.append("{} has only a blackbox in {}".format(name, found[0][0].name))

    for fault in faults:
        print("cell_check: FAILED, {}".format(fault))
    if faults:
        return 1
    print("cell_check: every cell type has exactly one model with a body")
    return 0


if __name__ == "__main__":
    sys.exit(main())
