#!/usr/bin/env python3
"""Reacquisition cases of the top-level testbench"""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import engine, params, scenario  # noqa: E402
import top_case  # noqa: E402

PASS_KEYS = {"name", "search_mode", "slot_mask", "num_bins", "doppler_first_hz", "doppler_step_hz",
             "reacq_num_bins", "reacq_doppler_step_hz", "windows", "late_windows", "reset_table",
             "check_neighbour", "same_as_full", "late_changes"}
WINDOW_KEYS = {"first", "doppler_first_hz", "centre", "half_width", "extra_bits"}
CODE_BITS = 0x07FF07FF


def mask_of(value):
    return sum(1 << s for s in value) if isinstance(value, list) else int(value)


def slots_of(mask):
    return [s for s in range(params.SLOTS) if (mask >> s) & 1]


def window_words(spec, slot):
    """(first, code word as written, code word as read back, window) of one table entry."""
    unknown = set(spec) - WINDOW_KEYS
    if unknown:
        raise ValueError("slot {}: unknown window fields {}".format(slot, sorted(unknown)))
    if ("first" in spec) == ("doppler_first_hz" in spec):
        raise ValueError("slot {}: give exactly one of first and doppler_first_hz".format(slot))
    first = int(spec["first"]) if "first" in spec else params.doppler_increment(float(spec["doppler_first_hz"]))
    first &= 0xFFFFFFFF
    centre = int(spec["centre"])
    half_width = int(spec["half_width"])
    code = params.window_code(centre, half_width)
    extra = int(spec.get("extra_bits", 0))
    if extra & CODE_BITS:
        raise ValueError("slot {}: extra_bits 0x{:08x} overlap the centre or half-width".format(slot, extra))
    signed = first - (1 << 32) if first >= 1 << 31 else first
    return first, code | extra, code, params.window((signed, centre, half_width))


def default_table():
    first = params.WINDOW_DEFAULT.first & 0xFFFFFFFF
    code = params.window_code(params.WINDOW_DEFAULT.centre, params.WINDOW_DEFAULT.half_width)
    return [(first, code, params.WINDOW_DEFAULT) for _ in range(params.SLOTS)]


def table_lines(table):
    return "".join("{} {} {}\n".format(s, first, code) for s, (first, code, _) in enumerate(table))


def apply_windows(table, specs):
    """Write a pass's entries into the host copy; returns the lines the testbench writes."""
    lines = []
    for key, spec in sorted(specs.items(), key=lambda item: int(item[0])):
        slot = int(key)
        first, written, code, window = window_words(spec, slot)
        table[slot] = (first, code, window)
        lines.append("{} {} {}\n".format(slot, first, written))
    return "".join(lines)


def pass_config(case, spec):
    cfg = scenario.config(case)
    cfg.slot_mask = mask_of(spec.get("slot_mask", case["slot_mask"]))
    if "num_bins" in spec:
        cfg.num_bins = int(spec["num_bins"])
    if "doppler_first_hz" in spec:
        cfg.dop_first = params.doppler_increment(float(spec["doppler_first_hz"]))
    if "doppler_step_hz" in spec:
        cfg.dop_step = params.doppler_increment(float(spec["doppler_step_hz"]))
    cfg.search_mode = scenario.search_mode(spec.get("search_mode", "reacquisition"))
    if "reacq_num_bins" in spec:
        cfg.reacq_num_bins = int(spec["reacq_num_bins"])
    if "reacq_doppler_step_hz" in spec:
        cfg.reacq_dop_step = params.doppler_increment(float(spec["reacq_doppler_step_hz"]))
    return cfg


def search_writes(cfg):
    reg = params.REGISTERS
    return [(reg["SLOT_MASK"], cfg.slot_mask), (reg["NUM_BINS"], cfg.num_bins),
            (reg["DOPPLER_FIRST"], cfg.dop_first & 0xFFFFFFFF), (reg["DOPPLER_STEP"], cfg.dop_step & 0xFFFFFFFF),
            (reg["POW_SHIFT"], cfg.pow_shift), (reg["SCHED_FWD"], cfg.sched_fwd), (reg["SCHED_INV"], cfg.sched_inv),
            (reg["SEARCH_MODE"], cfg.search_mode), (reg["REACQ_NUM_BINS"], cfg.reacq_num_bins),
            (reg["REACQ_DOPPLER_STEP"], cfg.reacq_dop_step & 0xFFFFFFFF)]


def search_slot(snapshot, cfg, window, requant, slot, keep_acc=False):
    result = engine.correlate(snapshot[0], snapshot[1], cfg, keep_acc=keep_acc,
                              window=window if cfg.reacquisition() else None)
    result.flags |= int(requant) << params.RESULT_FLAG_REQUANT
    result.slot = slot
    return result


def first_largest(acc, masks):
    """(bin, tau) of the first largest cell in visiting order, each bin judged by its own mask."""
    best = (-1, 0, 0)
    for b in range(acc.shape[0]):
        cells = np.where(masks[b], acc[b], -1)
        tau = int(np.argmax(cells))
        if cells[tau] > best[0]:
            best = (int(cells[tau]), b, tau)
    return best[1], best[2]


def check_neighbours(name, slots, table, snapshots, cfg):
    """Each slot's result must change if its last bin were judged by the next slot's window."""
    for slot, following in zip(slots, slots[1:]):
        result = engine.correlate(*snapshots[slot], cfg, keep_acc=True, window=table[slot][2])
        own = engine.window_mask(table[slot][2])
        masks = [own] * (result.acc.shape[0] - 1) + [engine.window_mask(table[following][2])]
        wrong = first_largest(result.acc, masks)
        if wrong == (result.bin, result.phase):
            raise SystemExit("top_reacq_case: pass {}: slot {} gives the same peak with slot {}'s window in its "
                             "last bin, so the pass cannot show a window taken from the wrong slot"
                             .format(name, slot, following))
        print("  slot {} with slot {}'s window in its last bin would report bin {} tau {}, not bin {} tau {}"
              .format(slot, following, wrong[0], wrong[1], result.bin, result.phase))


def write_pass(directory, cfg, results, flags, restart, capture, period):
    directory.mkdir(parents=True, exist_ok=True)
    lines = ["{} {} {} {} {} {} {}".format(r.slot, capture, r.peak, r.phase, r.bin, r.noise, r.flags)
             for r in results]
    (directory / "results.txt").write_text("\n".join(lines) + "\n")
    (directory / "results_window.txt").write_text("".join("{} {}\n".format(r.slot, r.window_flags)
                                                          for r in results))
    meta = ["restart_l1 {}".format(restart["L1"]), "restart_l2 {}".format(restart["L2"]),
            "capture {}".format(capture), "slot_mask {}".format(cfg.slot_mask),
            "num_bins {}".format(cfg.reacq_num_bins if cfg.reacquisition() else cfg.num_bins),
            "overflow {}".format(flags["overflow"]), "requant {}".format(flags["requant"]),
            "period_epochs {}".format(period), "search_mode {}".format(cfg.search_mode)]
    (directory / "meta.txt").write_text("\n".join(meta) + "\n")
    (directory / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in search_writes(cfg)))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a reacquisition case of the top-level testbench.")
    parser.add_argument("case", help="case file in tests/cases")
    parser.add_argument("--out", required=True, help="output directory")
    parser.add_argument("--phase", nargs=2, default=["21.5", "37.5"], metavar=("L1", "L2"),
                        help="front-end phase to the reference in ns")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    data = json.loads(Path(args.case).read_text())
    data.setdefault("name", Path(args.case).stem)
    passes = data.pop("passes")
    repeat_epochs = int(data.pop("repeat_epochs", 2))
    if repeat_epochs % 2 or repeat_epochs <= 0:
        raise ValueError("repeat_epochs must be even and positive, because bands restart on even epochs")

    # Capture every slot that any pass searches
    union = 0
    for spec in passes:
        unknown = set(spec) - PASS_KEYS
        if unknown:
            raise ValueError("pass {}: unknown fields {}".format(spec.get("name"), sorted(unknown)))
        union |= mask_of(spec.get("slot_mask", data.get("slot_mask", 0)))
    data["slot_mask"] = union
    (out / "case.json").write_text(json.dumps(dict(data, passes=passes, repeat_epochs=repeat_epochs), indent=2) + "\n")
    case = scenario.load(data)
    print("top_reacq_case: {} R = {} E = {}, {} epochs of samples repeating every {}".format(
        args.case, case["restart_epoch"], case["capture_epoch"], case["epochs"], repeat_epochs))

    streams = top_case.make_streams(case, [], repeat_epochs)
    cfg = scenario.config(case)
    top_case.write_samples_text(out, streams)
    writes = scenario.register_writes(cfg, case["capture_epoch"], [], False)
    (out / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
    snapshots, results, flags = engine.run_engine(streams, cfg, with_flags=True)
    top_case.write_expected(out, snapshots, results, flags)

    # Confirm that a capture one period later sees the same snapshots
    later = dict(streams, restart_epoch={name: epoch + repeat_epochs for name, epoch in case["restart_epoch"].items()},
                 capture_epoch=case["capture_epoch"] + repeat_epochs)
    if not top_case.same_capture((snapshots, results, flags), engine.run_engine(later, cfg, with_flags=True)):
        raise SystemExit("top_reacq_case: a capture {} epochs later differs, the period does not hold".format(
            repeat_epochs))

    extra = ["period_epochs {}".format(repeat_epochs)]
    for band, phase_ns in zip(params.BANDS, args.phase):
        offset = top_case.first_index(band, phase_ns)
        x_re, x_im = streams[band.name]
        top_case.write_samples_hex(out / "fe_{}.hex".format(band.name), x_re, x_im, offset)
        extra += ["phase_{}_ns {}".format(band.name.lower(), phase_ns), "offset_{} {}".format(band.name.lower(), offset)]
    top_case.write_meta(out, case["restart_epoch"], case["capture_epoch"], cfg, flags, extra)

    # Follow the host copy of the window table through the passes
    table = default_table()
    by_name = {}
    for spec in passes:
        name = spec["name"]
        directory = out / name
        directory.mkdir(parents=True, exist_ok=True)
        pass_cfg = pass_config(case, spec)
        if spec.get("reset_table"):
            table = default_table()
        (directory / "windows.txt").write_text(apply_windows(table, spec.get("windows", {})))
        (directory / "table.txt").write_text(table_lines(table))
        searched = [(first, code, window) for first, code, window in table]

        slots = slots_of(pass_cfg.slot_mask)
        pass_results = [search_slot(snapshots[s], pass_cfg, searched[s][2], (flags["requant"] >> s) & 1, s)
                        for s in slots]
        pass_flags = {"overflow": engine.overflow_register(flags["bands"], pass_results),
                      "requant": flags["requant"] & pass_cfg.slot_mask}
        write_pass(directory, pass_cfg, pass_results, pass_flags, case["restart_epoch"], case["capture_epoch"],
                   repeat_epochs)

        mode = "reacquisition over {} bins".format(pass_cfg.reacq_num_bins) if pass_cfg.reacquisition() else \
            "full search over {} bins".format(pass_cfg.num_bins)
        print("top_reacq_case: pass {}, {} of slots {}".format(name, mode, slots))
        for r in pass_results:
            first, _, window = searched[r.slot]
            where = "c {:4d} w {:4d} first {:+6.0f} Hz".format(window.centre, window.half_width,
                                                              params.increment_frequency(first)) \
                if pass_cfg.reacquisition() else "whole period"
            print("  slot {:2d} {}: peak {:8d} tau {:4d} bin {:2d} window {}".format(
                r.slot, where, r.peak, r.phase, r.bin, scenario.window_text(r.window_flags)))

        if spec.get("check_neighbour"):
            check_neighbours(name, slots, searched, snapshots, pass_cfg)

        # A slot searched as a whole-period window must give the full search's result
        if "same_as_full" in spec:
            full = by_name[spec["same_as_full"]]
            for r in pass_results:
                other = next((f for f in full if f.slot == r.slot), None)
                if other is None or searched[r.slot][2].half_width < params.HALF_WIDTH_WHOLE:
                    continue
                if (r.peak, r.phase, r.bin, r.noise) != (other.peak, other.phase, other.bin, other.noise):
                    raise SystemExit("top_reacq_case: pass {}: slot {} differs from the full search".format(name, r.slot))
                print("  slot {} gives the full search's peak, code phase, bin and noise sum".format(r.slot))
        by_name[name] = pass_results

        # Entries written after the CAPTURE reach the host copy only
        late = spec.get("late_windows", {})
        (directory / "late_windows.txt").write_text(apply_windows(table, late))
        (directory / "table_late.txt").write_text(table_lines(table))
        if spec.get("late_changes"):
            for key in late:
                s = int(key)
                after = search_slot(snapshots[s], pass_cfg, table[s][2], (flags["requant"] >> s) & 1, s)
                before = next(r for r in pass_results if r.slot == s)
                if (after.peak, after.phase, after.bin, after.window_flags) == \
                        (before.peak, before.phase, before.bin, before.window_flags):
                    raise SystemExit("top_reacq_case: pass {}: the late window of slot {} gives the same result"
                                     .format(name, s))
                print("  late window of slot {} would give peak {} tau {} bin {}".format(
                    s, after.peak, after.phase, after.bin))
    return 0


if __name__ == "__main__":
    sys.exit(main())
