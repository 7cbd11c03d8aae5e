#!/usr/bin/env python3
# Content-hash stage runner

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STAMPS = ROOT / os.environ.get("FLOW_OUT", "build/flow") / "stamps"


def expand(patterns):
    files = set()
    for pattern in patterns:
        matches = sorted(ROOT.glob(pattern)) if any(c in pattern for c in "*?[") else [ROOT / pattern]
        if not matches:
            sys.exit(f"stamp: no input matches {pattern}")
        for path in matches:
            if path.is_dir():
                files.update(p for p in path.rglob("*") if p.is_file() and "__pycache__" not in p.parts)
            elif path.is_file():
                files.add(path)
            else:
                sys.exit(f"stamp: missing input {pattern}")
    return sorted(files)


def digest(command, files, extra):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    hasher.update("\0".join(extra).encode())
    for path in files:
        hasher.update(str(path.relative_to(ROOT)).encode() + b"\0")
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Run a flow stage when its inputs' content changes.")
    parser.add_argument("name")
    parser.add_argument("--inputs", nargs="+", default=[], help="files, folders or globs, relative to the repository")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave behind")
    parser.add_argument("--key", action="append", default=[], help="extra text that changes the hash (a setting)")
    if "--" not in sys.argv:
        sys.exit("stamp: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stamp: no command given")

    files = expand(args.inputs)
    current = digest(command, files, args.key)
    stamp = STAMPS / f"{args.name}.sha256"
    outputs = [ROOT / name for name in args.outputs]

    # Skip the stage when nothing it reads has changed
    if stamp.is_file() and stamp.read_text().strip() == current and all(p.exists() for p in outputs):
        print(f"[{args.name}] up to date ({len(files)} inputs, {current[:12]})", flush=True)
        return 0

    STAMPS.mkdir(parents=True, exist_ok=True)
    if stamp.exists():
        stamp.unlink()
    print(f"[{args.name}] running: {' '.join(command)}", flush=True)
    start = time.monotonic()
    result = subprocess.run(command, cwd=ROOT)
    elapsed = time.monotonic() - start

    if result.returncode != 0:
        print(f"[{args.name}] FAILED with exit code {result.returncode} after {elapsed:.0f} s", flush=True)
        return result.returncode

    missing = [str(p.relative_to(ROOT)) for p in outputs if not p.exists()]
    if missing:
        print(f"[{args.name}] FAILED: command left no {', '.join(missing)}", flush=True)
        return 1

    # Hash again so an input rewritten by the stage itself is not mistaken for a change
    stamp.write_text(digest(command, expand(args.inputs), args.key) + "\n")
    print(f"[{args.name}] done in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
