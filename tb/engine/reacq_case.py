"""Engine reacquisition case files: several captures of one front-end stream."""

import argparse
import copy
import json
import sys
import time
from pathlib import Path

import numpy as np

from model import engine
from model import params
from model import scenario
from model import tables as tables_module

# Window table values after a clk_engine reset
FIRST_RESET = -20_971_520
CENTRE_RESET = 0
HALF_WIDTH_RESET = 1024
WHOLE_PERIOD = 1024

# RESULT_POSITION [28:24], bit 0 of the field is [24]
FLAG_BITS = {"reacquisition": 0, "bin0": 1, "last_bin": 2, "minus_edge": 3, "plus_edge": 4}

PASS_KEYS = {"mode", "capture_epoch", "slots", "num_bins", "doppler_first_hz", "doppler_step_hz",
             "reacq_num_bins", "reacq_doppler_step_hz", "windows", "after_capture"}
WINDOW_KEYS = {"slot", "first", "first_hz", "centre", "centre_from_peak", "half_width", "expect", "phase_between"}
EXPECTS = set(FLAG_BITS) | {"satellite", "no_edge", "full_search", "not_last_bin", "not_bin0"}

# Engine cycles of a pass after its capture epoch: capture, search, result and snapshot reads
EPOCH_CYCLES = 54000
SNAPSHOT_READ_CYCLES = 40000


def fail(message):
    print("reacq_case: FAIL " + message)
    sys.exit(1)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >= 1 << 31 else value


def code_word(centre, half_width):
    return (centre & 0x7FF) | ((half_width & 0x7FF) << 16)


def window_result(acc, centre, half_width):
    """Peak, tau, bin and RESULT_POSITION [28:24] of a window, from the accumulator of its bins."""
    bins = acc.shape[0]
    width = min(half_width, WHOLE_PERIOD)
    distance = (np.arange(params.PERIOD) - centre) % params.PERIOD
    inside = (distance <= width) | (distance >= params.PERIOD - width)

    # Visit tau 0 to 2047 bin by bin and keep the first largest cell inside the window
    best = None
    for b in range(bins):
        row = np.where(inside, acc[b], -1)
        tau = int(np.argmax(row))
        if best is None or row[tau] > best[0]:
            best = (int(row[tau]), tau, b)
    peak, tau, b = best

    flags = 1 << FLAG_BITS["reacquisition"]
    if b == 0:
        flags |= 1 << FLAG_BITS["bin0"]
    if b == bins - 1:
        flags |= 1 << FLAG_BITS["last_bin"]
    if width < WHOLE_PERIOD and tau == (centre - width) % params.PERIOD:
        flags |= 1 << FLAG_BITS["minus_edge"]
    if width < WHOLE_PERIOD and tau == (centre + width) % params.PERIOD:
        flags |= 1 << FLAG_BITS["plus_edge"]
    return peak, tau, b, flags


def first_increment(spec):
    if "first" in spec:
        return signed32(int(spec["first"]))
    if "first_hz" in spec:
        return signed32(params.doppler_increment(float(spec["first_hz"])))
    return FIRST_RESET


def pass_config(base, spec):
    cfg = copy.deepcopy(base)
    cfg.slot_mask = sum(1 << s for s in spec["slots"])
    if "num_bins" in spec:
        cfg.num_bins = int(spec["num_bins"])
    if "doppler_first_hz" in spec:
        cfg.dop_first = params.doppler_increment(float(spec["doppler_first_hz"]))
    if "doppler_step_hz" in spec:
        cfg.dop_step = params.doppler_increment(float(spec["doppler_step_hz"]))
    cfg.reacq_num_bins = int(spec.get("reacq_num_bins", 5))
    cfg.reacq_dop_step = params.doppler_increment(float(spec.get("reacq_doppler_step_hz", 500.0)))
    cfg.search_mode = 1 if spec["mode"] == "reacquisition" else 0
    return cfg


def capture(streams, case, cfg, epoch, tables):
    """Snapshots and requantizer flags {engine slot: ((q_re, q_im), requant)} of one capture."""
    captured = {}
    for band in params.BANDS:
        slots = [i for i in range(params.SLOTS_PER_BAND) if cfg.enabled(params.engine_slot(band, i))]
        if not slots:
            continue
        restart = case["restart_epoch"][band.name]
        x_re, x_im = streams[band.name]
        start = restart * band.samples_per_epoch
        try:
            snapshots, flags = engine.band_snapshots(x_re[start:], x_im[start:], band, restart, epoch, cfg, True,
                                                     None, tables)
        except ValueError as error:
            fail("capture at epoch {}: {}".format(epoch, error))
        for i in slots:
            captured[params.engine_slot(band, i)] = (snapshots[i], bool(flags["requant"][i]))
    return captured


def search_window(snapshot, cfg, window, tables):
    """Reacquisition result of one snapshot, by the model and by the window rule over its accumulator."""
    first, centre, half_width = window
    model_result = engine.correlate(snapshot[0], snapshot[1], cfg, tables=tables, window=window)

    grid = copy.deepcopy(cfg)
    grid.num_bins = cfg.reacq_num_bins
    grid.dop_first = first
    grid.dop_step = cfg.reacq_dop_step
    whole = engine.correlate(snapshot[0], snapshot[1], grid, keep_acc=True, tables=tables)
    peak, tau, b, flags = window_result(whole.acc, centre, half_width)

    ours = (peak, tau, b, int(whole.acc.sum()), whole.flags, flags)
    theirs = (model_result.peak, model_result.phase, model_result.bin, model_result.noise, model_result.flags,
              model_result.window_flags)
    if ours != theirs:
        fail("window ({}, {}, {}): model gives peak, phase, bin, noise, flags, window flags {}, the window rule {}"
             .format(first, centre, half_width, theirs, ours))
    return model_result, (int(whole.phase), int(whole.bin))


def check_expect(name, slot, spec, result, satellite, same):
    for expect in spec.get("expect", []):
        if expect not in EXPECTS:
            fail("pass {} slot {}: unknown expectation {!r}".format(name, slot, expect))
        flags = result.window_flags
        if expect in FLAG_BITS:
            good = bool(flags >> FLAG_BITS[expect] & 1)
        elif expect == "not_bin0":
            good = not flags >> FLAG_BITS["bin0"] & 1
        elif expect == "not_last_bin":
            good = not flags >> FLAG_BITS["last_bin"] & 1
        elif expect == "no_edge":
            good = not flags >> FLAG_BITS["minus_edge"] & 1 and not flags >> FLAG_BITS["plus_edge"] & 1
        elif expect == "satellite":
            good = (result.phase, result.bin) == satellite
        else:
            good = same is not None and (result.peak, result.phase, result.bin, result.noise) == \
                (same.peak, same.phase, same.bin, same.noise)
        if not good:
            fail("pass {} slot {}: expected {}, the model gives phase {}, bin {}, flags 0x{:02x}".format(
                name, slot, expect, result.phase, result.bin, result.window_flags))
    if "phase_between" in spec:
        low, high = spec["phase_between"]
        if not low <= result.phase <= high:
            fail("pass {} slot {}: phase {} outside {} to {}".format(name, slot, result.phase, low, high))


def write_snapshot(path, snapshot):
    path.write_text("\n".join("{} {}".format(a, b) for a, b in zip(snapshot[0].tolist(), snapshot[1].tolist())) + "\n")


def write_case(case_path, out):
    case = scenario.load(case_path)
    passes = case.get("passes")
    if not passes:
        fail("{} lists no passes".format(case_path))
    base = scenario.config(case)
    tables = tables_module.load()
    out.mkdir(parents=True, exist_ok=True)

    start = time.time()
    streams = scenario.generate(case)
    for band in params.BANDS:
        x_re, x_im = streams[band.name]
        path = out / "fe_{}.txt".format(band.name)
        path.write_text("\n".join("{} {}".format(a, b) for a, b in zip(x_re.tolist(), x_im.tolist())) + "\n")
        print("reacq_case: wrote {} ({} samples)".format(path, len(x_re)))

    # Slot settings and channel schedules, which go in before the bands restart
    kept = [(a, d) for a, d in scenario.register_writes(base, 0)
            if a >= params.REGISTERS["SLOT_BASE"] or a in (params.REGISTERS["SCHED_CHAN_L1"],
                                                           params.REGISTERS["SCHED_CHAN_L2"])]
    (out / "settings.txt").write_text("".join("{} {}\n".format(a, d) for a, d in kept))
    print("reacq_case: wrote {} ({} writes)".format(out / "settings.txt", len(kept)))

    table = [(FIRST_RESET, CENTRE_RESET, HALF_WIDTH_RESET)] * params.SLOTS
    lines = []
    earliest = None
    for number, spec in enumerate(passes):
        unknown = set(spec) - PASS_KEYS
        if unknown:
            fail("pass {}: unknown keys {}".format(number, sorted(unknown)))
        if spec.get("mode") not in ("full", "reacquisition"):
            fail("pass {}: mode must be full or reacquisition".format(number))
        epoch = int(spec["capture_epoch"])
        if earliest is not None and epoch < earliest:
            fail("pass {}: capture epoch {} comes before epoch {}, when the previous pass can be done"
                 .format(number, epoch, earliest))
        cfg = pass_config(base, spec)
        reacquisition = cfg.search_mode == 1
        bins = cfg.reacq_num_bins if reacquisition else cfg.num_bins
        captured = capture(streams, case, cfg, epoch, tables)

        lines.append("pass {} {} {} {} {} {} {} {} {} {} {} {}".format(
            number, cfg.search_mode, epoch, cfg.slot_mask, cfg.num_bins, signed32(cfg.dop_first),
            signed32(cfg.dop_step), cfg.reacq_num_bins, signed32(cfg.reacq_dop_step), cfg.pow_shift,
            cfg.sched_fwd, cfg.sched_inv))

        # Window table writes, with centres placed against the slot's strongest cell
        specs = {}
        for window in spec.get("windows", []):
            unknown = set(window) - WINDOW_KEYS
            if unknown:
                fail("pass {}: unknown window keys {}".format(number, sorted(unknown)))
            slot = int(window["slot"])
            first = first_increment(window)
            half_width = int(window.get("half_width", HALF_WIDTH_RESET))
            if "centre_from_peak" in window:
                if slot not in captured:
                    fail("pass {}: slot {} is placed against its peak but not captured".format(number, slot))
                _, satellite = search_window(captured[slot][0], cfg, (first, 0, WHOLE_PERIOD), tables)
                centre = (satellite[0] + int(window["centre_from_peak"])) % params.PERIOD
            else:
                centre = int(window.get("centre", CENTRE_RESET))
            table[slot] = (first, centre, half_width)
            specs[slot] = window
            lines.append("table {} {} {}".format(slot, first, code_word(centre, half_width)))

        # Expected results in search order
        searched = sorted(captured)
        for slot in searched:
            snapshot, requant = captured[slot]
            same = None
            if reacquisition:
                result, satellite = search_window(snapshot, cfg, table[slot], tables)
                full = copy.deepcopy(cfg)
                full.search_mode = 0
                same = engine.correlate(snapshot[0], snapshot[1], full, tables=tables)
                check_expect(number, slot, specs.get(slot, {}), result, satellite, same)
                if "full_search" in specs.get(slot, {}).get("expect", []):
                    lines.append("same {} {} {} {} {}".format(slot, same.peak, same.phase, same.bin, same.noise))
            else:
                result = engine.correlate(snapshot[0], snapshot[1], cfg, tables=tables)
                if result.window_flags != 0:
                    fail("pass {} slot {}: a full search with window flags".format(number, slot))
            flags = result.flags | (int(requant) << params.RESULT_FLAG_REQUANT)
            lines.append("result {} {} {} {} {} {} {} {}".format(slot, epoch, result.peak, result.phase, result.bin,
                                                                 result.noise, flags, result.window_flags))
            write_snapshot(out / "snap_{}_{:02d}.txt".format(number, slot), snapshot)
            print("reacq_case: pass {} slot {:2d}: peak {:8d} phase {:4d} bin {:2d} window flags 0x{:02x}"
                  .format(number, slot, result.peak, result.phase, result.bin, result.window_flags))

        # Writes just after the CAPTURE reach the host copy only, and the next pass uses them
        for window in spec.get("after_capture", []):
            slot = int(window["slot"])
            entry = (first_increment(window), int(window.get("centre", CENTRE_RESET)),
                     int(window.get("half_width", HALF_WIDTH_RESET)))
            table[slot] = entry
            lines.append("late {} {} {}".format(slot, entry[0], code_word(entry[1], entry[2])))
        lines.append("end")

        # The next CAPTURE is written at its epoch minus 2, after this pass has been checked
        cycles = len(searched) * (bins * 3 * params.PERIOD + SNAPSHOT_READ_CYCLES)
        earliest = epoch + 4 + -(-cycles // EPOCH_CYCLES) + 2

    if earliest + 4 > case["epochs"]:
        fail("{} epochs of stream do not cover the last pass, which needs {}".format(case["epochs"], earliest + 4))
    (out / "passes.txt").write_text("\n".join(lines) + "\n")
    print("reacq_case: wrote {} ({} passes) in {:.1f} s".format(out / "passes.txt", len(passes), time.time() - start))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench files of an engine reacquisition case.")
    parser.add_argument("case", help="case file, e.g. tests/cases/reacq_engine_short.json")
    parser.add_argument("--out", required=True, help="directory for the testbench files")
    args = parser.parse_args(argv)
    write_case(args.case, Path(args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
