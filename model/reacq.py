"""Reacquisition results of stored snapshots."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

from model import engine
from model import params
from model import scenario
from model import tables as tables_module


def load_snapshot(path):
    """(q_re, q_im) of a snap_SS.txt file."""
    values = np.loadtxt(path, dtype=np.int64, ndmin=2)
    if values.shape != (params.SNAPSHOT_LENGTH, 2):
        raise ValueError("{} holds {} lines of {} values, not {} of 2".format(
            path, values.shape[0], values.shape[1], params.SNAPSHOT_LENGTH))
    return values[:, 0], values[:, 1]


def read_pairs(path):
    """{name: value} of a file of "name value" lines."""
    pairs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2:
            raise ValueError("{} line {}: expected two fields, got {!r}".format(path, number, line))
        pairs[fields[0]] = fields[1]
    return pairs


def settings_config(case, settings=None):
    """Config of a case with reacquisition settings on top, in search mode 1.

    settings takes the case keys reacq_num_bins, reacq_doppler_step_hz and
    windows, and a "config" dict of Config fields.
    """
    settings = dict(settings or {})
    unknown = set(settings) - {"reacq_num_bins", "reacq_doppler_step_hz", "windows", "config"}
    if unknown:
        raise ValueError("unknown reacquisition settings {}".format(sorted(unknown)))
    cfg = scenario.apply_reacquisition(scenario.config(case), settings)
    for name, value in settings.get("config", {}).items():
        if not hasattr(cfg, name):
            raise ValueError("unknown register setting {!r}".format(name))
        setattr(cfg, name, value)
    cfg.search_mode = params.SEARCH_REACQUISITION
    return cfg


def expected(q_re, q_im, window, cfg=None, slot=None, epoch=None, requant=False, tables=None):
    """Result of one slot's snapshot searched with a window, as the result queue holds it."""
    result = engine.correlate(q_re, q_im, cfg, tables=tables, window=window)
    result.flags |= int(bool(requant)) << params.RESULT_FLAG_REQUANT
    result.slot = slot
    result.epoch = epoch
    return result


def search_directory(directory, settings=None, case=None):
    """Results[28] of every snapshot in a testbench case directory, searched as a reacquisition.

    The directory holds snap_SS.txt, clip_counts.txt and meta.txt as
    top_case.py or scenario.write_tb_files writes them, and case.json unless
    case is given.
    """
    directory = Path(directory)
    cfg = settings_config(case if case is not None else directory / "case.json", settings)
    meta_path = directory / "meta.txt"
    epoch = int(read_pairs(meta_path)["capture"]) if meta_path.exists() else scenario.load(case)["capture_epoch"]
    counts = {int(slot): int(count) for slot, count in read_pairs(directory / "clip_counts.txt").items()}

    tables = tables_module.load()
    results = [None] * params.SLOTS
    for s in range(params.SLOTS):
        path = directory / "snap_{:02d}.txt".format(s)
        if not path.exists():
            continue
        if s not in counts:
            raise ValueError("{} has no clip count of slot {}".format(directory / "clip_counts.txt", s))
        q_re, q_im = load_snapshot(path)
        results[s] = expected(q_re, q_im, cfg.windows[s], cfg, s, epoch, counts[s] > 0, tables)
    if not any(result is not None for result in results):
        raise ValueError("{} holds no snapshot files".format(directory))
    return cfg, results


def write_results(results, out):
    """results.txt and results_window.txt in the testbench formats."""
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["{} {} {} {} {} {} {}".format(r.slot, r.epoch, r.peak, r.phase, r.bin, r.noise, r.flags)
             for r in results if r is not None]
    (out / "results.txt").write_text("\n".join(lines) + "\n")
    (out / "results_window.txt").write_text("\n".join(scenario.window_lines(results)) + "\n")
    print("reacq: wrote {} and results_window.txt ({} slots)".format(out / "results.txt", len(lines)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected reacquisition results of a case directory's snapshots.")
    parser.add_argument("directory", help="testbench case directory with snap_SS.txt files")
    parser.add_argument("--case", help="case file, when the directory holds no case.json")
    parser.add_argument("--settings", help="JSON file or text with reacq_num_bins, reacq_doppler_step_hz, "
                                           "windows and config")
    parser.add_argument("--window", type=int, nargs=4, action="append", default=[],
                        metavar=("SLOT", "FIRST", "CENTRE", "HALF_WIDTH"),
                        help="window table entry of a slot, FIRST as a register value")
    parser.add_argument("--out", help="directory for results.txt and results_window.txt")
    args = parser.parse_args(argv)

    settings = {}
    if args.settings:
        text = Path(args.settings).read_text() if Path(args.settings).is_file() else args.settings
        settings = json.loads(text)
    windows = dict(settings.get("windows", {}))
    for slot, first, centre, half_width in args.window:
        windows[str(slot)] = {"first": first, "centre": centre, "half_width": half_width}
    if windows:
        settings["windows"] = windows

    cfg, results = search_directory(args.directory, settings, args.case)
    print("reacq: {} over {} bins of {:.0f} Hz".format(args.directory, cfg.reacq_num_bins,
                                                        params.increment_frequency(cfg.reacq_dop_step)))
    print("slot  first Hz  centre  width  peak       phase  bin  Doppler   PNR dB  flags  window")
    for r in results:
        if r is None:
            continue
        first, centre, half_width = cfg.windows[r.slot]
        print("{:4d}  {:+8.0f}  {:6d}  {:5d}  {:9d}  {:5d}  {:3d}  {:+7.0f}  {:7.2f}  0x{:02x}   {}".format(
            r.slot, params.increment_frequency(first), centre, half_width, r.peak, r.phase, r.bin,
            cfg.window_frequency(r.slot, r.bin), r.pnr, r.flags, scenario.window_text(r.window_flags)))
    if args.out:
        write_results(results, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
