#!/usr/bin/env python3
"""Epoch wrap cases of the top-level testbench"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import top_case  # noqa: E402

EPOCHS = 65536


def design_epoch(epoch, offset):
    return (epoch + offset) % EPOCHS


def renumber(directory, offset):
    """Give meta.txt, regs.txt and results.txt the epoch numbers that the design counts.

    The model numbers epochs by time, epoch e starting e ms after the start,
    and its snapshots depend only on that time. The testbench forces the
    epoch counter during epoch 0 to offset, so the design calls time epoch
    e (e + offset) modulo 65,536.
    """
    meta = directory / "meta.txt"
    lines = []
    times = {}
    for line in meta.read_text().splitlines():
        name, value = line.split()
        if name in ("restart_l1", "restart_l2", "capture"):
            times[name] = int(value)
            value = str(design_epoch(int(value), offset))
        lines.append("{} {}".format(name, value))
    lines.append("epoch_offset {}".format(offset))
    meta.write_text("\n".join(lines) + "\n")

    regs = directory / "regs.txt"
    text = []
    for line in regs.read_text().splitlines():
        address, data = (int(word) for word in line.split())
        if address == top_case.params.REGISTERS["CAPTURE"]:
            data = design_epoch(data, offset)
        text.append("{} {}".format(address, data))
    regs.write_text("\n".join(text) + "\n")

    results = directory / "results.txt"
    text = []
    for line in results.read_text().splitlines():
        fields = line.split()
        if int(fields[1]) != times["capture"]:
            raise SystemExit("top_wrap_case: {} holds a result of epoch {}, the capture is at {}".format(
                results, fields[1], times["capture"]))
        fields[1] = str(design_epoch(int(fields[1]), offset))
        text.append(" ".join(fields))
    results.write_text("\n".join(text) + "\n")
    return times


def snapshot_texts(directory):
    return {path.name: path.read_text() for path in sorted(directory.glob("snap_*.txt"))}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a top-level case whose epoch numbers wrap.")
    parser.add_argument("case", help="case file in tests/cases with epoch_offset and phases")
    parser.add_argument("--out", required=True, help="output directory")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    data = json.loads(Path(args.case).read_text())
    data.setdefault("name", Path(args.case).stem)
    offset = int(data.pop("epoch_offset"))
    if offset % 2:
        raise SystemExit("top_wrap_case: epoch_offset must be even, so that the bands restart at the case's R")

    # Write the case in time epochs with the shared generator
    source = out / "source.json"
    source.write_text(json.dumps(data, indent=2) + "\n")
    status = top_case.main([str(source), "--out", str(out)])
    if status:
        return status

    # Number the epochs as the design does, and show where the wrap falls
    wrap = EPOCHS - offset
    directories = [("base", out)] + [(name, out / name) for name in data.get("phases", {})]
    captures = {}
    for name, directory in directories:
        times = renumber(directory, offset)
        captures[name] = times
        print("top_wrap_case: {} R = {} E = {} in time epochs, R = {} E = {} in the design's numbering".format(
            name, times["restart_l1"], times["capture"], design_epoch(times["restart_l1"], offset),
            design_epoch(times["capture"], offset)))
    print("top_wrap_case: the epoch number wraps from 65535 to 0 at epoch edge {} ({} ms)".format(wrap, wrap))

    # Every restart must come before the wrap, and the captures must fall on both sides of it
    if any(times["restart_l1"] >= wrap or times["restart_l2"] >= wrap for times in captures.values()):
        raise SystemExit("top_wrap_case: a band restarts after the wrap")
    if not any(times["capture"] < wrap for times in captures.values()) or \
            not any(times["capture"] >= wrap for times in captures.values()):
        raise SystemExit("top_wrap_case: the captures do not fall on both sides of the wrap")

    # Each capture needs its own snapshots, or a wrong E - R could pass unseen
    texts = {name: snapshot_texts(directory) for name, directory in directories}
    for name, files in texts.items():
        for other, other_files in texts.items():
            if other < name and any(other_files.get(file_name) == text for file_name, text in files.items()):
                raise SystemExit("top_wrap_case: {} and {} have a snapshot in common".format(other, name))
    print("top_wrap_case: every capture has snapshots of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
