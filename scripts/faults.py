#!/usr/bin/env python3
# Planted-fault table and runner

import argparse
import csv
import difflib
import hashlib
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "tests" / "faults" / "table.csv"
WORK = ROOT / "build" / "faults"
FIELDS = ["id", "file", "line", "anchor", "context", "operator", "occurrence", "original", "replacement",
          "check", "status", "note"]
CONTEXT_LINES = 2
FUZZY_THRESHOLD = 0.6
CHECK_TIMEOUT = 300
COPY_IGNORE = shutil.ignore_patterns(".git", "build", "__pycache__", ".pytest_cache", "*.pyc", "obj_dir")

# Operators



def spans(pattern, line, replace):
    return [(m.start(), m.end(), replace(m)) for m in re.finditer(pattern, line)]


def paren_depth(line, position):
    return line[:position].count("(") - line[:position].count(")")


def relational_flip(line, language):
    flips = {"<": "<=", ">": ">=", "<=": "<", ">=": ">"}
    found = []
    for m in re.finditer(r"(?<![<>=!-])(<=|>=|<|>)(?![<>=])", line):
        token = m.group(1)
        # In SystemVerilog a bare <= outside parentheses is a nonblocking assignment
        if language == "sv" and token == "<=" and paren_depth(line, m.start()) <= 0:
            continue
        found.append((m.start(), m.end(), flips[token]))
    return found


def arithmetic_swap(line, language):
    return spans(r"(?<=[\w)\]]) ([+-]) (?=[\w(])", line, lambda m: " - " if m.group(1) == "+" else " + ")


def constant_off_by_one(line, language):
    found = []
    if language == "sv":
        for m in re.finditer(r"(\d+)'([sS]?)([dDhH])([0-9a-fA-F_]+)\b", line):
            base = 10 if m.group(3) in "dD" else 16
            value = int(m.group(4).replace("_", ""), base) + 1
            digits = str(value) if base == 10 else format(value, "x")
            found.append((m.start(), m.end(), f"{m.group(1)}'{m.group(2)}{m.group(3)}{digits}"))
        plain = r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])"
    else:
        plain = r"(?<![\w.\[])(\d+)(?![\w.\]])"
    for m in re.finditer(plain, line):
        if any(s <= m.start() < e for s, e, _ in found):
            continue
        found.append((m.start(), m.end(), str(int(m.group(1)) + 1)))
    return sorted(found)


def bit_select_shift(line, language):
    found = []
    for m in re.finditer(r"\[(\d+):(\d+)\]", line):
        high, low = int(m.group(1)), int(m.group(2))
        if low >= 1:
            found.append((m.start(), m.end(), f"[{high - 1}:{low - 1}]"))
    for m in re.finditer(r"(?<=\w)\[(\d+)\]", line):
        if int(m.group(1)) >= 1:
            found.append((m.start(), m.end(), f"[{int(m.group(1)) - 1}]"))
    return found


def condition_inversion(line, language):
    if language == "sv":
        m = re.search(r"\bif\s*\((.*)\)\s*(begin\b.*)?$", line)
        if m and m.group(1).count("(") == m.group(1).count(")"):
            return [(m.start(1), m.end(1), f"!({m.group(1)})")]
        return []
    m = re.search(r"\b(if|elif|while)\s+(.*):\s*$", line)
    if m:
        return [(m.start(2), m.end(2), f"not ({m.group(2)})")]
    return []


def logic_swap(line, language):
    if language == "sv":
        return spans(r"(&&|\|\|)", line, lambda m: "||" if m.group(1) == "&&" else "&&")
    return spans(r"\b(and|or)\b", line, lambda m: "or" if m.group(1) == "and" else "and")


def dropped_rounding(line, language):
    """Remove an added operand that names a rounding term (half, round, up, carry, tie, odd)."""
    found = []
    for m in re.finditer(r" \+ ", line):
        depth = 0
        end = m.end()
        while end < len(line):
            char = line[end]
            if char in "([{":
                depth += 1
            elif char in ")]}":
                if depth == 0:
                    break
                depth -= 1
            elif depth == 0 and (char in ",;:?" or line.startswith((" + ", " - ", " >> ", " << ", " if "), end)):
                break
            end += 1
        operand = line[m.end():end]
        if re.search(r"\b(half|round\w*|up|carry|tie\w*|odd|rounding\w*)\b", operand, re.I):
            found.append((m.start(), end, ""))
    return found


def io_type_change(line, language):
    swap = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS33"}
    return spans(r"(?<=IO_TYPE=)(\w+)", line, lambda m: swap.get(m.group(1).upper(), "LVCMOS33"))


def pin_swap(line, language):
    return spans(r'(?<=SITE ")(\w+)(?=")', line, lambda m: "next LOCATE site")


def frequency_lowered(line, language):
    found = []
    for m in re.finditer(r'(?i)(?<=FREQUENCY )(?:PORT|NET) "[^"]+" ([\d.]+)', line):
        value = float(m.group(1))
        lowered = f"{value * 0.9:.3f}".rstrip("0").rstrip(".")
        found.append((m.start(1), m.end(1), lowered))
    return found


OPERATORS = {
    "relational_flip": (relational_flip, ("sv", "py")),
    "arithmetic_swap": (arithmetic_swap, ("sv", "py")),
    "constant_off_by_one": (constant_off_by_one, ("sv", "py")),
    "bit_select_shift": (bit_select_shift, ("sv",)),
    "condition_inversion": (condition_inversion, ("sv", "py")),
    "logic_swap": (logic_swap, ("sv", "py")),
    "dropped_rounding": (dropped_rounding, ("sv", "py")),
    "io_type_change": (io_type_change, ("lpf",)),
    "pin_swap": (pin_swap, ("lpf",)),
    "frequency_lowered": (frequency_lowered, ("lpf",)),
}

# Lines and files


def language_of(path):
    suffix = Path(path).suffix
    return {".sv": "sv", ".svh": "sv", ".v": "sv", ".py": "py", ".lpf": "lpf"}.get(suffix)


def code_part(line, language):
    """The line without its trailing comment, or None when the line holds no code to fault."""
    stripped = line.strip()
    if not stripped:
        return None
    if language == "sv":
        code = line.split("//", 1)[0]
        if re.match(r"\s*(`|import\b|module\b|endmodule|package\b|input\b|output\b|inout\b|parameter\b|\$|assert\b|initial\b)", code):
            return None
        if re.search(r"\$(display|error|fatal|info|warning|readmem)", code):
            return None
    elif language == "py":
        if stripped.startswith(("#", "def ", "class ", "import ", "from ", "print(", "raise ", "assert ", "return f\"",
                                '"', "'", "@")):
            return None
        code = line.split("  #", 1)[0]
        if "f\"" in code or "f'" in code:
            return None
    else:
        if stripped.startswith("#"):
            return None
        code = line.split("#", 1)[0]
    return code if code.strip() else None


def line_hash(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:8]


def context_of(lines, index):
    before = [line_hash(l) for l in lines[max(0, index - CONTEXT_LINES):index] if l.strip()]
    after = [line_hash(l) for l in lines[index + 1:index + 1 + CONTEXT_LINES] if l.strip()]
    return ";".join(before) + "|" + ";".join(after)


def context_score(lines, index, context):
    before, _, after = context.partition("|")
    wanted = set(filter(None, before.split(";"))) | set(filter(None, after.split(";")))
    near = {line_hash(l) for l in lines[max(0, index - CONTEXT_LINES - 2):index + CONTEXT_LINES + 3] if l.strip()}
    return len(wanted & near) / max(1, len(wanted))


def candidates(line, language, operator):
    function, languages = OPERATORS[operator]
    if language not in languages:
        return []
    code = code_part(line, language)
    if code is None:
        return []
    return [s for s in function(code, language) if s[2] != code[s[0]:s[1]]]


def find_line(lines, row):
    """Index of the row's line in the current file, and how it was found."""
    language = language_of(row["file"])
    hint = int(row["line"]) - 1
    exact = [i for i, l in enumerate(lines) if l.strip() == row["anchor"]]
    if exact:
        best = max(exact, key=lambda i: (context_score(lines, i, row["context"]), -abs(i - hint)))
        return best, "exact"
    scored = []
    for i, line in enumerate(lines):
        if not any(c[2] is not None for c in candidates(line, language, row["operator"])):
            continue
        ratio = difflib.SequenceMatcher(None, row["anchor"], line.strip()).ratio()
        if ratio >= FUZZY_THRESHOLD:
            scored.append((ratio + 0.2 * context_score(lines, i, row["context"]), -abs(i - hint), i))
    if scored:
        return max(scored)[2], "moved or rewritten"
    return None, "not found"


def partner_site(lines, index):
    """The next LOCATE line after index, for a pin swap."""
    for j in range(index + 1, len(lines)):
        m = re.search(r'^\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', lines[j])
        if m:
            return j, m.group(1)
    return None, None


def mutate(lines, row):
    """Apply the row's fault to the file's lines. Returns (new lines, message) or (None, reason)."""
    index, how = find_line(lines, row)
    if index is None:
        return None, f"line '{row['anchor']}' no longer exists in {row['file']}"
    language = language_of(row["file"])
    found = candidates(lines[index], language, row["operator"])
    if not found:
        return None, f"operator {row['operator']} no longer applies to line {index + 1}: {lines[index].strip()}"
    occurrence = int(row["occurrence"])
    same = [s for s in found if lines[index][s[0]:s[1]] == row["original"]]
    start, end, replacement = (found[occurrence] if how == "exact" and occurrence < len(found)
                               else (same or found)[min(occurrence, len(same or found) - 1)])
    new = list(lines)
    if row["operator"] == "pin_swap":
        partner, site = partner_site(lines, index)
        if partner is None:
            return None, f"pin swap at line {index + 1} has no following LOCATE line"
        mine = lines[index][start:end]
        new[index] = lines[index][:start] + site + lines[index][end:]
        new[partner] = re.sub(r'(SITE\s+")\w+(")', lambda m: m.group(1) + mine + m.group(2), lines[partner], count=1)
        return new, f"line {index + 1} ({how}): site {mine} swapped with {site} of line {partner + 1}"
    new[index] = lines[index][:start] + replacement + lines[index][end:]
    return new, f"line {index + 1} ({how}): '{lines[index][start:end]}' -> '{replacement}'"


# Table


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE, newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["anchor"]) for r in rows}
    files = sorted({p for pattern in args.files for p in ROOT.glob(pattern) if p.is_file()})
    if not files:
        sys.exit(f"faults: no file matches {' '.join(args.files)}")
    operators = args.operators or list(OPERATORS)
    unknown = set(operators) - set(OPERATORS)
    if unknown:
        sys.exit(f"faults: unknown operator(s) {', '.join(sorted(unknown))}")

    pool = []
    for path in files:
        language = language_of(path)
        if language is None:
            continue
        lines = path.read_text().splitlines()
        relative = str(path.relative_to(ROOT))
        for index, line in enumerate(lines):
            if (relative, line.strip()) in taken or sum(1 for l in lines if l.strip() == line.strip()) > 1:
                continue
            usable = [op for op in operators if candidates(line, language, op)]
            if usable:
                pool.append((relative, index, lines, usable))
    if not pool:
        sys.exit("faults: no line to fault in the selected files")

    generator = random.Random(args.seed)
    next_id = max([int(r["id"][1:]) for r in rows] or [0]) + 1
    added = []
    for relative, index, lines, usable in generator.sample(pool, min(args.count, len(pool))):
        operator = generator.choice(sorted(usable))
        found = candidates(lines[index], language_of(relative), operator)
        occurrence = generator.randrange(len(found))
        start, end, replacement = found[occurrence]
        row = {
            "id": f"F{next_id:03d}", "file": relative, "line": str(index + 1), "anchor": lines[index].strip(),
            "context": context_of(lines, index), "operator": operator, "occurrence": str(occurrence),
            "original": lines[index][start:end], "replacement": replacement, "check": args.check,
            "status": "active", "note": f"drawn with seed {args.seed}",
        }
        added.append(row)
        next_id += 1
        print(f"faults: {row['id']} {relative}:{index + 1} {operator} '{row['original']}' -> '{replacement}'", flush=True)
    write_table(rows + added)
    print(f"faults: {len(added)} rows added to {TABLE}", flush=True)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(ROOT, destination, ignore=COPY_IGNORE, symlinks=True)
    (destination / "build").mkdir(exist_ok=True)


def apply_row(row, destination):
    copy_tree(destination)
    target = destination / row["file"]
    if not target.is_file():
        return False, f"file {row['file']} no longer exists"
    text = target.read_text()
    new, message = mutate(text.splitlines(), row)
    if new is None:
        return False, message
    target.write_text("\n".join(new) + ("\n" if text.endswith("\n") else ""))
    return True, message


def find_row(rows, identifier):
    for row in rows:
        if row["id"] == identifier:
            return row
    sys.exit(f"faults: no row {identifier} in {TABLE}")


def apply_command(args):
    row = find_row(read_table(), args.row)
    ok, message = apply_row(row, Path(args.directory).resolve())
    print(f"faults: {row['id']} {row['file']} {row['operator']}: {message}", flush=True)
    return 0 if ok else 1


def run_check(command, directory, log):
    # Give the check the copy's own Python path and no make job server from a calling make
    environment = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["PYTHONPATH"] = str(directory)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", command], cwd=directory, stdout=handle, stderr=subprocess.STDOUT,
                                   stdin=subprocess.DEVNULL, env=environment, start_new_session=True)
        try:
            code = process.wait(timeout=CHECK_TIMEOUT)
        except subprocess.TimeoutExpired:
            # Stop the whole process group, since make and the simulators run below bash
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None, time.monotonic() - start
    return code, time.monotonic() - start


def evidence(log):
    """First line of a check's log that says why it failed."""
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError:
        return "no log"
    for pattern in (r"^FAILED ", r"FAIL|Error|error:|mismatch|assert|Traceback"):
        for line in lines:
            if re.search(pattern, line) and not line.startswith("="):
                return line.strip()[:160]
    return lines[-1].strip()[:160] if lines else "empty log"


def run(args):
    rows = [r for r in read_table() if not args.rows or r["id"] in args.rows]
    if not rows:
        print("faults: FAIL the fault table has no rows", flush=True)
        return 1
    active = [r for r in rows if r["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            print(f"faults: {row['id']} listed as {row['status']} ({row['note']}), not run", flush=True)
    WORK.mkdir(parents=True, exist_ok=True)

    # Each check must pass on the unfaulted design, or a failure would prove nothing
    checks = sorted({r["check"] for r in active})
    print(f"faults: {len(active)} faults, {len(checks)} distinct checks, running baselines", flush=True)

    def baseline(numbered):
        number, command = numbered
        directory = WORK / f"baseline{number}"
        copy_tree(directory)
        code, elapsed = run_check(command, directory, WORK / f"baseline{number}.log")
        return command, code, elapsed, WORK / f"baseline{number}.log"

    failures = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as executor:
        for command, code, elapsed, log in executor.map(baseline, enumerate(checks)):
            state = "passes" if code == 0 else ("timed out" if code is None else f"FAILS with exit {code}")
            print(f"faults: baseline {state} in {elapsed:.0f} s: {command}", flush=True)
            if code != 0:
                failures += 1
                print(f"faults: FAIL the check fails without a fault, see {log}", flush=True)
    if failures:
        return 1

    def plant(row):
        directory = WORK / row["id"]
        ok, message = apply_row(row, directory)
        if not ok:
            return row, None, 0.0, message
        code, elapsed = run_check(row["check"], directory, WORK / f"{row['id']}.log")
        return row, code, elapsed, message

    caught = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as executor:
        for row, code, elapsed, message in executor.map(plant, active):
            label = f"{row['id']} {row['file']} {row['operator']}"
            if code is None and elapsed == 0.0:
                failures += 1
                print(f"faults: {label}: FAIL cannot plant, {message}. Remove the row only if its logic was deleted.", flush=True)
            elif code is None:
                failures += 1
                print(f"faults: {label}: FAIL check timed out after {elapsed:.0f} s ({message})", flush=True)
            elif code == 0:
                failures += 1
                print(f"faults: {label}: FAIL survived, the check passed with the fault ({message})", flush=True)
            else:
                caught += 1
                print(f"faults: {label}: caught in {elapsed:.0f} s, exit {code} ({message})", flush=True)
                print(f"faults:     {evidence(WORK / (row['id'] + '.log'))}", flush=True)
            if not args.keep and code is not None:
                shutil.rmtree(WORK / row["id"], ignore_errors=True)

    print(f"faults: {caught} caught, {failures} not", flush=True)
    print(f"{caught} passed, {failures} failed", flush=True)
    return 1 if failures else 0


def mark(args):
    rows = read_table()
    row = find_row(rows, args.row)
    row["status"] = args.status
    row["note"] = args.reason
    write_table(rows)
    print(f"faults: {row['id']} marked {args.status}: {args.reason}", flush=True)


def main():
    global TABLE
    parser = argparse.ArgumentParser(description="Draw, plant and run the planted-fault table.")
    parser.add_argument("--table", type=Path, default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("draw", help="append rows drawn from the given files")
    p.add_argument("--seed", type=int, required=True)
    p.add_argument("--count", type=int, required=True)
    p.add_argument("--files", nargs="+", required=True, help="globs relative to the repository")
    p.add_argument("--check", required=True, help="shell command, run in the faulted copy, that must fail")
    p.add_argument("--operators", nargs="*", help=f"subset of: {', '.join(OPERATORS)}")
    p.set_defaults(handler=draw)

    p = sub.add_parser("apply", help="copy the repository into DIRECTORY and plant one row")
    p.add_argument("row")
    p.add_argument("directory")
    p.set_defaults(handler=apply_command)

    p = sub.add_parser("run", help="plant every active row in its own copy and expect its check to fail")
    p.add_argument("rows", nargs="*")
    p.add_argument("--jobs", type=int, default=8)
    p.add_argument("--keep", action="store_true", help="keep the faulted copies under build/faults")
    p.set_defaults(handler=run)

    p = sub.add_parser("mark", help="record a row as equivalent; it stays listed and is not run")
    p.add_argument("row")
    p.add_argument("status", choices=["active", "equivalent"])
    p.add_argument("--reason", required=True)
    p.set_defaults(handler=mark)

    args = parser.parse_args()
    TABLE = args.table.resolve()
    return args.handler(args) or 0


if __name__ == "__main__":
    sys.exit(main())
