#!/usr/bin/env python3
"""Top-level testbench case files"""

import argparse
import json
import sys
from fractions import Fraction
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import engine, params, scenario  # noqa: E402

# The testbench's first reference rising edge, which the front-end models count as edge 0
REFERENCE_START_NS = 100


def first_index(band, phase_ns):
    """Absolute index of front-end sample 0 of the front-end model."""
    period = Fraction(500) / (band.samples_per_epoch // 1000)
    start = REFERENCE_START_NS + Fraction(phase_ns)
    first_after_epoch_1 = (Fraction(10 ** 6) - start) // (2 * period) + 1
    return band.samples_per_epoch - int(first_after_epoch_1)


def write_samples_hex(path, x_re, x_im, offset):
    """Samples as 16-bit {I, Q} words, word n holding absolute sample n + offset."""
    words = []
    for n in range(max(0, -offset) + len(x_re) - max(0, offset)):
        index = n + offset
        if 0 <= index < len(x_re):
            words.append("{:02x}{:02x}".format(int(x_re[index]) & 0xFF, int(x_im[index]) & 0xFF))
        else:
            words.append("0000")
    path.write_text("\n".join(words) + "\n")


def write_meta(directory, restart, capture, cfg, flags, extra=()):
    lines = list(extra) + [
        "restart_l1 {}".format(restart["L1"]),
        "restart_l2 {}".format(restart["L2"]),
        "capture {}".format(capture),
        "slot_mask {}".format(cfg.slot_mask),
        "num_bins {}".format(cfg.num_bins),
        "overflow {}".format(flags["overflow"]),
        "requant {}".format(flags["requant"]),
    ]
    (directory / "meta.txt").write_text("\n".join(lines) + "\n")


def write_expected(directory, snapshots, results):
    for s, snapshot in enumerate(snapshots):
        if snapshot is not None:
            text = "\n".join("{} {}".format(a, b) for a, b in zip(snapshot[0].tolist(), snapshot[1].tolist()))
            (directory / "snap_{:02d}.txt".format(s)).write_text(text + "\n")
    lines = ["{} {} {} {} {} {} {}".format(r.slot, r.epoch, r.peak, r.phase, r.bin, r.noise, r.flags)
             for r in results if r is not None]
    (directory / "results.txt").write_text("\n".join(lines) + "\n")


def phase_config(case, phase):
    cfg = scenario.config(case)
    for name, value in phase.get("config", {}).items():
        if not hasattr(cfg, name):
            raise ValueError("unknown register setting {!r}".format(name))
        setattr(cfg, name, value)
    return cfg


def restart_epochs(value):
    if isinstance(value, dict):
        return {"L1": int(value["L1"]), "L2": int(value["L2"])}
    return {"L1": int(value), "L2": int(value)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the files of a top-level testbench case.")
    parser.add_argument("case", help="case file in tests/cases")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--restart", type=int, nargs=2, metavar=("L1", "L2"),
                        help="restart epochs the testbench expects of the design")
    parser.add_argument("--capture", type=int, help="capture epoch the testbench writes")
    parser.add_argument("--phase", nargs=2, default=["21.5", "37.5"], metavar=("L1", "L2"),
                        help="front-end phase to the reference in ns")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    data = json.loads(Path(args.case).read_text())
    data.setdefault("name", Path(args.case).stem)
    phases = data.pop("phases", {})

    # Apply the epochs of the testbench timeline
    if args.restart:
        data["restart_epoch"] = {"L1": args.restart[0], "L2": args.restart[1]}
    if args.capture is not None:
        data["capture_epoch"] = args.capture
    last = max([data.get("capture_epoch", scenario.DEFAULTS["capture_epoch"])] +
               [phase["capture_epoch"] for phase in phases.values()])
    if data.get("epochs") is None or data["epochs"] < last + 4:
        data["epochs"] = last + 4
    (out / "case.json").write_text(json.dumps(data, indent=2) + "\n")

    # Write the first capture through the scenario generator
    case = scenario.load(data)
    print("top_case: {} R = {} E = {}, {} epochs of samples".format(
        args.case, case["restart_epoch"], case["capture_epoch"], case["epochs"]))
    scenario.write_tb_files(case, out)

    # Number the samples as the front-end models send them
    streams = scenario.generate(case)
    cfg = scenario.config(case)
    _, _, flags = engine.run_engine(streams, cfg, with_flags=True)
    extra = []
    for band, phase_ns in zip(params.BANDS, args.phase):
        offset = first_index(band, phase_ns)
        x_re, x_im = streams[band.name]
        write_samples_hex(out / "fe_{}.hex".format(band.name), x_re, x_im, offset)
        extra += ["phase_{}_ns {}".format(band.name.lower(), phase_ns),
                  "offset_{} {}".format(band.name.lower(), offset)]
    write_meta(out, case["restart_epoch"], case["capture_epoch"], cfg, flags, extra)

    # Write each later capture from the same samples
    for name, phase in phases.items():
        directory = out / name
        directory.mkdir(exist_ok=True)
        restart = restart_epochs(phase["restart_epoch"])
        capture = int(phase["capture_epoch"])
        cfg = phase_config(case, phase)
        streams["restart_epoch"] = restart
        streams["capture_epoch"] = capture
        print("top_case: {} R = {} E = {}".format(name, restart, capture))
        snapshots, results, flags = engine.run_engine(streams, cfg, with_flags=True)
        write_expected(directory, snapshots, results)
        writes = scenario.register_writes(cfg, capture)
        (directory / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
        write_meta(directory, restart, capture, cfg, flags)
    return 0


if __name__ == "__main__":
    sys.exit(main())
