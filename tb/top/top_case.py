#!/usr/bin/env python3
"""Top-level testbench case files"""

import argparse
import json
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import engine, params, scenario  # noqa: E402

# The testbench's first reference rising edge, which the front-end models count as edge 0
REFERENCE_START_NS = 100
REFERENCE_PERIOD_NS = 100


def first_index(band, phase_ns, reference_delay=0):
    """Absolute index of front-end sample 0 of the front-end model.

    With reference_delay the models see the reference only from that many
    cycles after the first edge, so their sample 0 comes that much later.
    """
    period = Fraction(500) / (band.samples_per_epoch // 1000)
    start = REFERENCE_START_NS + REFERENCE_PERIOD_NS * reference_delay + Fraction(phase_ns)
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


def write_samples_text(directory, streams):
    for band in params.BANDS:
        x_re, x_im = streams[band.name]
        path = directory / "fe_{}.txt".format(band.name)
        path.write_text("\n".join("{} {}".format(a, b) for a, b in zip(x_re.tolist(), x_im.tolist())) + "\n")
        print("  wrote {} ({} samples)".format(path, len(x_re)))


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
    if cfg.reacquisition():
        lines += ["search_mode {}".format(cfg.search_mode), "reacq_num_bins {}".format(cfg.reacq_num_bins)]
    (directory / "meta.txt").write_text("\n".join(lines) + "\n")


def write_expected(directory, snapshots, results, flags):
    for s, snapshot in enumerate(snapshots):
        if snapshot is not None:
            text = "\n".join("{} {}".format(a, b) for a, b in zip(snapshot[0].tolist(), snapshot[1].tolist()))
            (directory / "snap_{:02d}.txt".format(s)).write_text(text + "\n")
    lines = ["{} {} {} {} {} {} {}".format(r.slot, r.epoch, r.peak, r.phase, r.bin, r.noise, r.flags)
             for r in results if r is not None]
    (directory / "results.txt").write_text("\n".join(lines) + "\n")
    (directory / "results_window.txt").write_text("\n".join(scenario.window_lines(results)) + "\n")

    # Write CLIP_COUNT of every captured slot, when the model gives it
    counts = flags.get("clip_count")
    if counts is not None:
        text = "".join("{} {}\n".format(s, count) for s, count in enumerate(counts) if count is not None)
        (directory / "clip_counts.txt").write_text(text)


def phase_config(case, phase):
    cfg = scenario.apply_reacquisition(scenario.config(case), phase)
    for name, value in phase.get("config", {}).items():
        if not hasattr(cfg, name):
            raise ValueError("unknown register setting {!r}".format(name))
        setattr(cfg, name, value)
    return cfg


def restart_epochs(value):
    if isinstance(value, dict):
        return {"L1": int(value["L1"]), "L2": int(value["L2"])}
    return {"L1": int(value), "L2": int(value)}


def make_streams(case, tones, repeat_epochs):
    """Front-end samples of the case, with one tone per band and an optional period."""
    streams = scenario.generate(case)

    # Take each band from a generation with that band's tone, so both bands can carry one
    for tone in tones:
        band = params.band(tone["band"])
        with_tone = dict(case, tone=tone)
        streams[band.name] = scenario.generate(with_tone)[band.name]

    # Repeat the first epochs, which makes every capture that starts on an even epoch see the same samples
    if repeat_epochs:
        for band in params.BANDS:
            period = repeat_epochs * band.samples_per_epoch
            x_re, x_im = streams[band.name]
            index = np.arange(len(x_re)) % period
            streams[band.name] = (x_re[index], x_im[index])
    return streams


def shifted_streams(streams, shift):
    """Streams in which absolute sample n holds the sample n + shift of the band."""
    moved = dict(streams)
    for band in params.BANDS:
        x_re, x_im = streams[band.name]
        index = np.clip(np.arange(len(x_re)) + shift[band.name], 0, len(x_re) - 1)
        moved[band.name] = (x_re[index], x_im[index])
    return moved


def same_capture(first, second):
    """True when two model runs give the same snapshots and results, apart from the epoch."""
    for a, b in zip(first[0], second[0]):
        if (a is None) != (b is None):
            return False
        if a is not None and not (np.array_equal(a[0], b[0]) and np.array_equal(a[1], b[1])):
            return False
    for a, b in zip(first[1], second[1]):
        if a is not None and (a.peak, a.phase, a.bin, a.noise, a.flags, a.window_flags) != \
                (b.peak, b.phase, b.bin, b.noise, b.flags, b.window_flags):
            return False
    return first[2]["overflow"] == second[2]["overflow"] and first[2]["requant"] == second[2]["requant"]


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
    tones = data.pop("tones", [])
    repeat_epochs = int(data.pop("repeat_epochs", 0))
    shifted = data.pop("shifted", {})
    if repeat_epochs % 2:
        raise ValueError("repeat_epochs must be even, because bands restart on even epochs")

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

    # Write the first capture
    case = scenario.load(data)
    print("top_case: {} R = {} E = {}, {} epochs of samples".format(
        args.case, case["restart_epoch"], case["capture_epoch"], case["epochs"]))
    streams = make_streams(case, tones, repeat_epochs)
    cfg = scenario.config(case)
    write_samples_text(out, streams)
    writes = scenario.register_writes(cfg, case["capture_epoch"], scenario.window_slots(case))
    (out / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
    base = engine.run_engine(streams, cfg, with_flags=True)
    write_expected(out, *base)
    print("  wrote the expected snapshots and results of {} slots".format(sum(s is not None for s in base[0])))

    # Number the samples as the front-end models send them
    extra = []
    offsets = {}
    for band, phase_ns in zip(params.BANDS, args.phase):
        offsets[band.name] = first_index(band, phase_ns)
        x_re, x_im = streams[band.name]
        write_samples_hex(out / "fe_{}.hex".format(band.name), x_re, x_im, offsets[band.name])
        extra += ["phase_{}_ns {}".format(band.name.lower(), phase_ns),
                  "offset_{} {}".format(band.name.lower(), offsets[band.name])]

    # Confirm that a capture one period later sees the same samples
    if repeat_epochs:
        later = dict(streams, restart_epoch={name: epoch + repeat_epochs for name, epoch in case["restart_epoch"].items()},
                     capture_epoch=case["capture_epoch"] + repeat_epochs)
        if not same_capture(base, engine.run_engine(later, cfg, with_flags=True)):
            raise SystemExit("top_case: a capture {} epochs later differs, the period does not hold".format(repeat_epochs))
        print("  a capture {} epochs later gives the same snapshots and results".format(repeat_epochs))
        extra.append("period_epochs {}".format(repeat_epochs))
    write_meta(out, case["restart_epoch"], case["capture_epoch"], cfg, base[2], extra)

    # Write the first capture as seen by a prototype whose front ends see the reference later
    for name, delay in shifted.items():
        directory = out / name
        directory.mkdir(exist_ok=True)
        shift = {band.name: offsets[band.name] - first_index(band, phase_ns, int(delay))
                 for band, phase_ns in zip(params.BANDS, args.phase)}
        moved = shifted_streams(streams, shift)
        result = engine.run_engine(moved, cfg, with_flags=True)
        if same_capture(base, result):
            raise SystemExit("top_case: {} gives the same capture as the aligned case".format(name))
        write_expected(directory, *result)
        write_meta(directory, case["restart_epoch"], case["capture_epoch"], cfg, result[2],
                   ["shift_l1 {}".format(shift["L1"]), "shift_l2 {}".format(shift["L2"]),
                    "reference_delay {}".format(delay)])
        print("top_case: {} with the front ends {} reference cycles late, index zero moves by {} L1 and {} L2 samples"
              .format(name, delay, shift["L1"], shift["L2"]))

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
        write_expected(directory, snapshots, results, flags)
        # The host copy keeps the case's entries, so a phase writes only the windows it lists
        reacquisition = scenario.uses_reacquisition(case) or scenario.uses_reacquisition(phase)
        writes = scenario.register_writes(cfg, capture, list(scenario.case_windows(phase)), reacquisition or None)
        (directory / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
        write_meta(directory, restart, capture, cfg, flags)
    return 0


if __name__ == "__main__":
    sys.exit(main())
