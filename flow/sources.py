#!/usr/bin/env python3
# Source list expansion for the flow tools

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
WRAP = "rtl/wrap/"


def expand(list_path, files, include_dirs, defines, seen_lists):
    path = ROOT / list_path
    if not path.is_file():
        sys.exit(f"sources: missing file list {list_path}")
    if path in seen_lists:
        return
    seen_lists.add(path)
    tokens = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].split("#", 1)[0].strip()
        tokens.extend(line.split())
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("-f", "-F"):
            expand(tokens[index + 1], files, include_dirs, defines, seen_lists)
            index += 2
            continue
        if token.startswith("+incdir+"):
            include_dirs.extend(d for d in token[len("+incdir+"):].split("+") if d and d not in include_dirs)
        elif token.startswith("+define+"):
            defines.extend(token[len("+define+"):].split("+"))
        elif token.startswith(("-", "+")):
            sys.exit(f"sources: {list_path} has option {token}, which the flow does not pass on")
        elif token not in files:
            files.append(token)
        index += 1


def main():
    parser = argparse.ArgumentParser(description="Expand file lists into one ordered list without repeats.")
    parser.add_argument("lists", nargs="+", help="file lists (.f) or source files, relative to the repository")
    parser.add_argument("--wrap", choices=["fpga", "asic"], default="fpga", help="wrapper bodies to use")
    parser.add_argument("--tool", choices=["slang", "verilator"], default="slang")
    args = parser.parse_args()

    files, include_dirs, defines = [], [], []
    seen_lists = set()
    for item in args.lists:
        if item.endswith(".f"):
            expand(item, files, include_dirs, defines, seen_lists)
        elif item not in files:
            files.append(item)

    # Swap every wrapper for the chosen body, whatever body the list names
    chosen = []
    for name in files:
        if name.startswith(WRAP):
            name = WRAP + args.wrap + "/" + name.split("/", 3)[3]
        if not (ROOT / name).is_file():
            sys.exit(f"sources: missing source {name}")
        if name not in chosen:
            chosen.append(name)

    words = []
    for directory in include_dirs:
        words.append(f"-I{directory}" if args.tool == "verilator" else f"-I {directory}")
    for define in defines:
        words.append(f"-D{define}" if args.tool == "verilator" else f"-D {define}")
    print(" ".join(words + chosen))


if __name__ == "__main__":
    main()
