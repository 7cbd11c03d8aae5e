"""Overflow flags of a case under host-written schedules."""

import argparse
import itertools
import sys
import time

import numpy as np

from model import engine
from model import fft
from model import params
from model import scenario

# Stage count, Config field and first OVERFLOW bit of every FFT
FFTS = {
    "chan_l1": (3, "sched_chan_l1", 1),
    "chan_l2": (3, "sched_chan_l2", 5),
    "fwd": (6, "sched_fwd", 12),
    "inv": (6, "sched_inv", 19),
}

OVERFLOW_BITS = {8: "L1 slot mixer", 9: "L1 Farrow", 10: "L2 slot mixer", 11: "L2 Farrow", 18: "code product",
                 25: "power"}
for _name, (_stages, _field, _first) in FFTS.items():
    for _stage in range(_stages):
        OVERFLOW_BITS[_first + _stage] = "{} stage {}".format(_name, _stage)

RESULT_FLAG_NAMES = ("fwd", "code", "inv", "power", "requant")

# Smallest POW_SHIFT that keeps |y|^2 of any s18 y inside u24
POW_SHIFT_CLEAR = 12


def pack(shifts):
    """Schedule word from per-stage shifts, stage 0 in bits 1:0."""
    return sum(int(s) << (2 * i) for i, s in enumerate(shifts))


def stage_vector(word, name):
    """Per-stage flags of one FFT read from an OVERFLOW word."""
    stages, _, first = FFTS[name]
    return tuple((word >> (first + stage)) & 1 for stage in range(stages))


def overflow_names(word):
    return [OVERFLOW_BITS.get(bit, "bit {}".format(bit)) for bit in range(32) if (word >> bit) & 1]


def result_flag_names(flags):
    return [name for bit, name in enumerate(RESULT_FLAG_NAMES) if (flags >> bit) & 1]


def configure(case, overrides):
    """Register settings of a case with schedule overrides {field: value}."""
    cfg = scenario.config(case)
    for name, value in overrides.items():
        if value is None:
            continue
        if not hasattr(cfg, name):
            raise ValueError("unknown setting {!r}".format(name))
        setattr(cfg, name, int(value))
    return cfg


def run_case(case, overrides=None, streams=None):
    """Capture and search a case; returns OVERFLOW, per-slot RESULT_HEAD flags and the results."""
    case = scenario.load(case)
    cfg = configure(case, overrides or {})
    streams = streams or scenario.generate(case)
    snapshots, results, flags = engine.run_engine(streams, cfg, with_flags=True)
    return {
        "cfg": cfg,
        "overflow": flags["overflow"],
        "requant": flags["requant"],
        "result_flags": {r.slot: r.flags for r in results if r is not None},
        "clip_count": {r.slot: r.clip_count for r in results if r is not None},
        "results": results,
        "snapshots": snapshots,
    }


def result_key(result):
    return (result.peak, result.phase, result.bin, result.noise)


def compare(case, overrides):
    """The case under the overrides against the same case with the default schedules."""
    case = scenario.load(case)
    streams = scenario.generate(case)
    default = run_case(case, {}, streams)
    changed = run_case(case, overrides, streams)
    differing = [r.slot for r, d in zip(changed["results"], default["results"])
                 if r is not None and result_key(r) != result_key(d)]
    changed["default"] = default
    changed["differing_slots"] = differing
    return changed


def print_report(case_name, report):
    cfg = report["cfg"]
    print("flags: {} with SCHED_CHAN_L1 0x{:03x}, SCHED_CHAN_L2 0x{:03x}, SCHED_FWD 0x{:03x}, SCHED_INV 0x{:03x}, "
          "POW_SHIFT {}".format(case_name, cfg.sched_chan_l1, cfg.sched_chan_l2, cfg.sched_fwd, cfg.sched_inv,
                                cfg.pow_shift))
    word = report["overflow"]
    print("  OVERFLOW 0x{:07x}: {}".format(word, ", ".join(overflow_names(word)) or "none"))
    for name in FFTS:
        print("    {:8s} stages {}".format(name, "".join(str(f) for f in stage_vector(word, name))))
    print("  REQUANT_FLAGS 0x{:07x}".format(report["requant"]))
    default = {r.slot: r for r in report["default"]["results"] if r is not None} if "default" in report else {}
    print("  slot  RESULT_HEAD flags        CLIP_COUNT  peak       phase  bin  against default")
    for r in report["results"]:
        if r is None:
            continue
        same = "same" if r.slot in default and result_key(r) == result_key(default[r.slot]) else "differs"
        print("  {:4d}  0x{:02x} {:18s} {:10d}  {:9d}  {:5d}  {:3d}  {}".format(
            r.slot, r.flags, ",".join(result_flag_names(r.flags)), r.clip_count, r.peak, r.phase, r.bin,
            same if default else ""))
    if default:
        differing = report["differing_slots"]
        print("  results differ from the default schedules: {}".format(
            "yes, slots {}".format(differing) if differing else "no"))


# Schedule search

def _all_schedules(stages):
    return [pack(shifts) for shifts in itertools.product(range(3), repeat=stages)]


def _total_shift(word, stages):
    return sum(fft.schedule_shifts(word, stages))


def _single(vector):
    return sum(vector) == 1


def _channel_candidates(case, band, streams):
    """Channel FFT schedules whose run flags exactly one stage, with the blocks that flag it."""
    cfg = scenario.config(case)
    R = case["restart_epoch"][band.name]
    x_re, x_im = streams[band.name]
    start = R * band.samples_per_epoch
    _, _, samples = engine.snapshot_range(band, R, case["capture_epoch"], max(cfg.delay))
    found = []
    for word in _all_schedules(3):
        _, _, flags = engine.channelize(x_re[start:start + samples], x_im[start:start + samples], band, word)
        vector = tuple(int(f) for f in flags["fft"])
        if _single(vector):
            blocks = int(flags["fft_blocks"][:, vector.index(1)].sum())
            found.append((word, vector, blocks))
    return found


def _correlator_candidates(case, name, snapshots):
    """Forward or inverse schedules that flag exactly one stage over every searched slot."""
    cfg = scenario.config(case)
    mixed = []
    products = []
    for snapshot in snapshots:
        if snapshot is None:
            continue
        result = engine.correlate(snapshot[0], snapshot[1], cfg, trace=True)
        mixed.append(result.trace["mix"])
        products.append(result.trace["prod"])
    d_re = np.stack([m[0] for m in mixed])
    d_im = np.stack([m[1] for m in mixed])
    y_re = np.stack([p[0] for p in products])
    y_im = np.stack([p[1] for p in products])

    found = []
    for word in _all_schedules(6):
        if name == "fwd":
            _, _, ovf = fft.fft_dif_fixed(d_re, d_im, word, params.PERIOD)
        else:
            _, _, ovf = fft.ifft_dit_fixed(y_re, y_im, word, params.PERIOD)
        per_stage = ovf.reshape(-1, 6)
        vector = tuple(int(f) for f in per_stage.any(axis=0))
        if _single(vector):
            found.append((word, vector, int(per_stage[:, vector.index(1)].sum())))
    return found


def find_schedules(case, seeds=2):
    """For every FFT, the schedule nearest the default that sets exactly one stage's flag.

    A candidate must also give the same stage vector for the case rerun with
    each of the next seeds. Candidates whose whole OVERFLOW word has a single
    bit come first. For the inverse FFT, POW_SHIFT is raised to 12 when its
    overflow also saturates the power.
    """
    case = scenario.load(case)
    streams = scenario.generate(case)
    default = run_case(case, {}, streams)
    chosen = {}
    for name, (stages, field, _) in FFTS.items():
        start = time.time()
        if name.startswith("chan"):
            band = params.band(name[-2:])
            candidates = _channel_candidates(case, band, streams)
        else:
            candidates = _correlator_candidates(case, name, default["snapshots"])
        print("flags: {} has {} schedules that flag one stage ({:.0f} s)".format(name, len(candidates),
                                                                               time.time() - start))

        # Take the fewest under-shifts first, then the most flagged frames
        candidates.sort(key=lambda c: (-_total_shift(c[0], stages), -c[2]))
        best = None
        for word, vector, frames in candidates[:12]:
            overrides = {field: word}
            report = run_case(case, overrides, streams)
            if stage_vector(report["overflow"], name) != vector:
                continue

            # Clear a power flag that the inverse FFT's overflow causes, because POW_SHIFT is also the host's
            if name == "inv" and report["overflow"] >> 25 & 1:
                overrides["pow_shift"] = POW_SHIFT_CLEAR
                report = run_case(case, overrides, streams)
            stable = True
            for offset in range(1, seeds + 1):
                other = dict(case, seed=case["seed"] + offset)
                if stage_vector(run_case(other, overrides)["overflow"], name) != vector:
                    stable = False
                    break
            if not stable:
                continue
            clean = bin(report["overflow"]).count("1") == 1
            entry = (overrides, vector, frames, report)
            if clean:
                best = entry
                break
            if best is None:
                best = entry
        if best is None:
            print("flags: {} has no schedule that flags one stage on this case and {} more seeds".format(name, seeds))
            continue
        overrides, vector, frames, report = best
        word = overrides[field]
        print("flags: {} 0x{:03x} (shifts {}{}) flags stage {} in {} frames, OVERFLOW 0x{:07x} ({})".format(
            name, word, fft.schedule_shifts(word, stages),
            ", POW_SHIFT {}".format(overrides["pow_shift"]) if "pow_shift" in overrides else "", vector.index(1),
            frames, report["overflow"], ", ".join(overflow_names(report["overflow"]))))
        chosen[name] = best
    return chosen


def _number(text):
    return int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description="OVERFLOW and result flags of a case under schedule overrides.")
    parser.add_argument("--case", required=True, help="case file, e.g. tests/cases/ci_short.json")
    parser.add_argument("--sched-chan-l1", type=_number)
    parser.add_argument("--sched-chan-l2", type=_number)
    parser.add_argument("--sched-fwd", type=_number)
    parser.add_argument("--sched-inv", type=_number)
    parser.add_argument("--pow-shift", type=_number)
    parser.add_argument("--find", action="store_true",
                        help="search for a schedule per FFT that sets exactly one stage's flag")
    args = parser.parse_args(argv)

    if args.find:
        chosen = find_schedules(args.case)
        print("FFT       schedule  POW_SHIFT  stage  OVERFLOW")
        for name, (overrides, vector, _, report) in chosen.items():
            print("{:8s}  0x{:03x}     {:9d}  {}      0x{:07x}".format(
                name, overrides[FFTS[name][1]], report["cfg"].pow_shift, vector.index(1), report["overflow"]))
        return 0 if len(chosen) == len(FFTS) else 1

    overrides = {"sched_chan_l1": args.sched_chan_l1, "sched_chan_l2": args.sched_chan_l2,
                 "sched_fwd": args.sched_fwd, "sched_inv": args.sched_inv, "pow_shift": args.pow_shift}
    report = compare(args.case, overrides)
    print_report(args.case, report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
