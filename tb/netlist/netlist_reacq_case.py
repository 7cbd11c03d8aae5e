#!/usr/bin/env python3
"""Reacquisition pass of the netlist smoke test"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb" / "top"))

from model import engine, params, scenario  # noqa: E402
import top_case  # noqa: E402

PASS_KEYS = {"capture_epoch", "search_mode", "reacq_num_bins", "reacq_doppler_step_hz", "windows"}


def read_samples(path):
    return path.read_text().split()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Add a reacquisition pass to a case written by top_case.py.")
    parser.add_argument("case", help="case file of the first capture")
    parser.add_argument("reacq", help="case file of the reacquisition pass")
    parser.add_argument("--out", required=True, help="case directory written by top_case.py")
    parser.add_argument("--name", default="reacq", help="folder of the pass in the case directory")
    parser.add_argument("--phase", nargs=2, default=["21.5", "37.5"], metavar=("L1", "L2"),
                        help="front-end phase to the reference in ns")
    args = parser.parse_args(argv)

    out = Path(args.out)
    data = json.loads(Path(args.case).read_text())
    data.setdefault("name", Path(args.case).stem)
    spec = json.loads(Path(args.reacq).read_text())
    unknown = set(spec) - PASS_KEYS
    if unknown:
        raise ValueError("{}: unknown fields {}".format(args.reacq, sorted(unknown)))
    for key in ("phases", "tones", "repeat_epochs", "shifted"):
        if key in data:
            raise ValueError("{}: {} is not supported with a reacquisition pass".format(args.case, key))

    # Rebuild the samples of the first capture as top_case.py wrote them
    case = scenario.load(data)
    streams = top_case.make_streams(case, [], 0)
    cfg = scenario.config(case)
    first = engine.run_engine(streams, cfg, with_flags=True)
    epochs = case["epochs"]
    capture = int(spec["capture_epoch"])
    print("netlist_reacq_case: {} E = {}, reacquisition capture at epoch {}".format(args.case, case["capture_epoch"],
                                                                                  capture))

    # Repeat the samples until the second capture has 4 epochs behind it. The first epochs are
    # unchanged, because a longer generation draws different noise and would move the first capture.
    periods = -(-(capture + 4) // epochs)
    longer = dict(streams)
    for band in params.BANDS:
        x_re, x_im = streams[band.name]
        if len(x_re) != epochs * band.samples_per_epoch:
            raise SystemExit("netlist_reacq_case: {} holds {} samples for {} epochs".format(band.name, len(x_re),
                                                                                           epochs))
        longer[band.name] = (np.tile(x_re, periods), np.tile(x_im, periods))
    longer["epochs"] = epochs * periods

    # Confirm that the longer samples leave the first capture alone
    if not top_case.same_capture(first, engine.run_engine(longer, cfg, with_flags=True)):
        raise SystemExit("netlist_reacq_case: the repeated samples change the first capture")
    for band in params.BANDS:
        written = read_samples(out / "fe_{}.txt".format(band.name))
        x_re, x_im = streams[band.name]
        rebuilt = [str(v) for pair in zip(x_re.tolist(), x_im.tolist()) for v in pair]
        if written != rebuilt:
            raise SystemExit("netlist_reacq_case: {}/fe_{}.txt differs from the rebuilt samples".format(out, band.name))
    print("  {} epochs of samples, the first capture is unchanged".format(epochs * periods))

    # Write the longer samples over the first capture's
    top_case.write_samples_text(out, longer)
    for band, phase_ns in zip(params.BANDS, args.phase):
        x_re, x_im = longer[band.name]
        top_case.write_samples_hex(out / "fe_{}.hex".format(band.name), x_re, x_im,
                                   top_case.first_index(band, phase_ns))

    # Write the expected results and register writes of the pass
    directory = out / args.name
    directory.mkdir(exist_ok=True)
    pass_cfg = top_case.phase_config(case, spec)
    longer["capture_epoch"] = capture
    snapshots, results, flags = engine.run_engine(longer, pass_cfg, with_flags=True)
    top_case.write_expected(directory, snapshots, results, flags)
    writes = scenario.register_writes(pass_cfg, capture, list(scenario.case_windows(spec)), True)
    (directory / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
    top_case.write_meta(directory, case["restart_epoch"], capture, pass_cfg, flags)
    for r in results:
        if r is not None:
            print("  slot {:2d}: peak {:8d} tau {:4d} bin {:2d} window {}".format(
                r.slot, r.peak, r.phase, r.bin, scenario.window_text(r.window_flags)))
    if not any(r is not None and r.window_flags & ~1 for r in results):
        raise SystemExit("netlist_reacq_case: no result sets a window flag beyond the mode bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
