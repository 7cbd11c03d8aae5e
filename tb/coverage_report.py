"""Line coverage of the RTL from a merged Verilator coverage file."""

import argparse
import sys
from pathlib import Path


def read_info(path, root):
    """Return {file: {line: hits}} for the RTL files in an lcov file."""
    files = {}
    current = None
    for number, text in enumerate(Path(path).read_text().splitlines(), start=1):
        if text.startswith("SF:"):
            source = Path(text[3:])
            if source.is_absolute():
                try:
                    source = source.relative_to(root)
                except ValueError:
                    source = None
            current = files.setdefault(str(source), {}) if source is not None else None
        elif text.startswith("DA:"):
            fields = text[3:].split(",")
            if len(fields) < 2:
                raise ValueError("{}:{}: unreadable line {!r}".format(path, number, text))
            if current is not None:
                line, hits = int(fields[0]), int(fields[1])
                current[line] = max(current.get(line, 0), hits)
        elif text == "end_of_record" or text.startswith(("TN:", "FN", "BR", "LF:", "LH:")):
            pass
        elif text.strip():
            raise ValueError("{}:{}: unreadable line {!r}".format(path, number, text))
    return {name: lines for name, lines in files.items() if name.startswith("rtl/")}


def read_points(path):
    """Return {kind: [hits of each point]} for the RTL points of a Verilator coverage file."""
    points = {}
    for number, text in enumerate(Path(path).read_text(encoding="latin-1").splitlines(), start=1):
        if not text.startswith("C '"):
            continue
        body, separator, count = text[3:].rpartition("' ")
        if not separator:
            raise ValueError("{}:{}: unreadable point".format(path, number))
        fields = dict(field.split("\x02", 1) for field in body.split("\x01") if "\x02" in field)
        if fields.get("f", "").startswith("rtl/"):
            kind = fields.get("page", "unknown").split("/")[0]
            points.setdefault(kind, []).append(int(count))
    return points


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--target", type=float, default=90.0, help="required line coverage of rtl/, percent")
    parser.add_argument("--missed", help="write every missed line to this file")
    parser.add_argument("--points", help="merged Verilator coverage file, for the figures per point")
    args = parser.parse_args(argv)

    root = Path(args.root).resolve()
    files = read_info(args.info, root)
    if not files:
        print("coverage: no rtl/ file in {}".format(args.info))
        return 1

    # Sum per file and per unit folder
    rows = []
    units = {}
    for name in sorted(files):
        lines = files[name]
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((name, hit, len(lines)))
        unit = str(Path(name).parent)
        unit_hit, unit_total = units.get(unit, (0, 0))
        units[unit] = (unit_hit + hit, unit_total + len(lines))

    total_hit = sum(row[1] for row in rows)
    total_lines = sum(row[2] for row in rows)

    print("coverage: {} RTL files, {} of {} lines hit, {:.1f}%".format(
        len(rows), total_hit, total_lines, percent(total_hit, total_lines)))
    if args.points:
        for kind, hits in sorted(read_points(args.points).items()):
            hit = sum(1 for count in hits if count > 0)
            print("coverage: {} points counted in each instance, {} of {} hit, {:.1f}%".format(
                kind, hit, len(hits), percent(hit, len(hits))))
    print()
    print("{:<28} {:>7} {:>7} {:>7}".format("unit", "lines", "hit", "%"))
    for unit in sorted(units):
        hit, total = units[unit]
        print("{:<28} {:>7} {:>7} {:>7.1f}".format(unit, total, hit, percent(hit, total)))

    print()
    print("ten least covered files")
    print("{:<52} {:>7} {:>7} {:>7}".format("file", "lines", "hit", "%"))
    for name, hit, total in sorted(rows, key=lambda row: (percent(row[1], row[2]), row[1] - row[2]))[:10]:
        print("{:<52} {:>7} {:>7} {:>7.1f}".format(name, total, hit, percent(hit, total)))

    # List the RTL sources without a coverage point. Verilator places points only in procedural
    # code, so a file of declarations, continuous assignments and instances has none, and so has
    # a module that no testbench instantiates.
    counted = set(files)
    absent = sorted(str(path.relative_to(root)) for path in (root / "rtl").rglob("*.sv")
                    if str(path.relative_to(root)) not in counted)
    print()
    if absent:
        print("coverage: {} RTL files have no coverage point in any run, not counted above:".format(len(absent)))
        for name in absent:
            print("  " + name)
    else:
        print("coverage: every RTL file has coverage points")

    if args.missed:
        with open(args.missed, "w") as handle:
            for name in sorted(files):
                missed = sorted(line for line, count in files[name].items() if count == 0)
                if missed:
                    handle.write("{}: {}\n".format(name, " ".join(str(line) for line in missed)))

    figure = percent(total_hit, total_lines)
    if figure < args.target:
        print("coverage: FAIL, {:.1f}% of RTL lines against the {:.0f}% release target".format(figure, args.target))
        return 1
    print("coverage: {:.1f}% of RTL lines meets the {:.0f}% release target".format(figure, args.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
