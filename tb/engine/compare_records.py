#!/usr/bin/env python3
"""Compare two engine port records cycle for cycle and name the first difference."""

import argparse
import sys


def load(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_records: FAIL cannot read {path}: {error}")
    if not lines or not lines[0].startswith("signals "):
        sys.exit(f"compare_records: FAIL {path} has no signals line")
    names = [field.split(":")[0] for field in lines[0].split()[1:]]
    changes = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields and fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            end = int(fields[1])
            continue
        if end is not None:
            sys.exit(f"compare_records: FAIL {path}:{number} follows the end line")
        if len(fields) != len(names) + 1 or not fields[0].isdigit():
            sys.exit(f"compare_records: FAIL {path}:{number} cannot be parsed: {line[:80]}")
        cycle = int(fields[0])
        if changes and cycle <= changes[-1][0]:
            sys.exit(f"compare_records: FAIL {path}:{number} goes back to cycle {cycle}")
        changes.append((cycle, fields[1:]))
    if end is None:
        sys.exit(f"compare_records: FAIL {path} has no end line, so its run did not finish")
    if not changes:
        sys.exit(f"compare_records: FAIL {path} records no cycle")
    return names, changes, end


def value_at(changes, index, cycle):
    """Advance index to the last change at or before cycle and return it."""
    while index + 1 < len(changes) and changes[index + 1][0] <= cycle:
        index += 1
    return index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="record of the reference run")
    parser.add_argument("other", help="record of the run compared with it")
    parser.add_argument("--names", nargs=2, default=["reference", "other"], help="labels of the two runs")
    args = parser.parse_args()

    names, first, first_end = load(args.reference)
    other_names, second, second_end = load(args.other)
    if names != other_names:
        sys.exit("compare_records: FAIL the two records list different signals")
    if first[0][0] != second[0][0]:
        sys.exit(f"compare_records: FAIL the records start at cycles {first[0][0]} and {second[0][0]}")

    # Only cycles with a change in either record can differ
    cycles = sorted({cycle for cycle, _ in first} | {cycle for cycle, _ in second})
    last = min(first_end, second_end)
    index_first = index_second = 0
    for cycle in cycles:
        if cycle > last:
            break
        index_first = value_at(first, index_first, cycle)
        index_second = value_at(second, index_second, cycle)
        values_first = first[index_first][1]
        values_second = second[index_second][1]
        if values_first != values_second:
            print(f"compare_records: FAIL first difference at engine cycle {cycle}")
            for name, a, b in zip(names, values_first, values_second):
                if a != b:
                    print(f"compare_records:   {name}: {args.names[0]} {a}, {args.names[1]} {b}")
            return 1
    if first_end != second_end:
        print(f"compare_records: FAIL equal to cycle {last}, but the runs end at cycles {first_end} and "
              f"{second_end}")
        return 1
    print(f"compare_records: {last + 1} engine cycles of {len(names)} signals equal "
          f"({len(first)} and {len(second)} changes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
