"""Leakage of a strong satellite into the other slots of its band."""

import argparse
import sys
import time

import numpy as np

from model import engine
from model import gain as gain_rule
from model import params
from model import scenario

OTHER_CN0 = 45.0
STRONG_CN0 = OTHER_CN0 + 30.0
STRONG_PHASE = 700.3
STRONG_DOPPLER = 1500.0
NUM_BINS = 21
DOPPLER_FIRST = -5000.0

# Code-phase half-width, in samples, of the window searched around the strong slot's peak
PHASE_WINDOW = 8

# Reacquisition of a neighbour: bins centred on its own Doppler, window centred on its own code phase
REACQ_NUM_BINS = 5
REACQ_STEP = 500.0
REACQ_HALF_WIDTH = 8


def leakage_case(band, strong_k, seed, strong=True):
    """Every slot of the band carries a satellite, the one in slot strong_k 30 dB above the rest."""
    band = params.band(band)
    rng = np.random.default_rng(seed)
    signals = []
    for k in range(-7, 7):
        signals.append({"band": band.name, "slot_k": k, "cn0_dbhz": OTHER_CN0,
                        "code_phase": float(np.round(rng.uniform(0, params.PERIOD), 2)),
                        "doppler_hz": float(rng.integers(-8, 9) * 500)})
    signals[strong_k + 7].update(code_phase=STRONG_PHASE, doppler_hz=STRONG_DOPPLER,
                                 cn0_dbhz=STRONG_CN0 if strong else OTHER_CN0)
    mask = sum(1 << params.engine_slot(band, i) for i in range(params.SLOTS_PER_BAND))
    return {"name": "leakage", "seed": seed, "noise_sigma": 12.0, "restart_epoch": 0, "capture_epoch": 2,
            "epochs": 6, "num_bins": NUM_BINS, "doppler_first_hz": DOPPLER_FIRST, "doppler_step_hz": 500,
            "slot_mask": mask, "signals": signals}


def rule_gains(band, streams, cfg):
    """GAIN of every slot of the band after the gain rule, applied to this capture until it stops changing."""
    band = params.band(band)
    x_re, x_im = streams[band.name]
    y_re, y_im = gain_rule.slot_outputs(band, x_re, x_im, 1)
    counts = gain_rule.clip_counts(y_re[0], y_im[0])
    gains = list(cfg.gains)
    for i in range(params.SLOTS_PER_BAND):
        s = params.engine_slot(band, i)
        repeated = np.repeat(counts[i][None, :], len(gain_rule.GAINS) + 1, axis=0)
        steps, _ = gain_rule.follow_rule(repeated, gains[s])
        if steps[-1] != steps[-2]:
            raise RuntimeError("gain rule did not settle in slot {}: {}".format(s, steps))
        gains[s] = steps[-1]
    return gains


def run(band, strong_k, seed, strong=True, with_rule=False):
    """Search one band of the leakage case; returns the results, the gains and the clip counts by slot."""
    band = params.band(band)
    case = scenario.load(leakage_case(band, strong_k, seed, strong))
    cfg = scenario.config(case)
    streams = scenario.generate(case)
    if with_rule:
        cfg.gains = rule_gains(band, streams, cfg)
    snapshots, _, flags = engine.run_engine(streams, cfg, with_flags=True)
    results = {}
    for i in range(params.SLOTS_PER_BAND):
        s = params.engine_slot(band, i)
        results[i] = engine.correlate(snapshots[s][0], snapshots[s][1], cfg, keep_acc=True)
        results[i].clip_count = flags["clip_count"][s]
    return {"case": case, "cfg": cfg, "results": results, "gains": [cfg.gains[params.engine_slot(band, i)]
                                                                     for i in range(params.SLOTS_PER_BAND)],
            "snapshots": {i: snapshots[params.engine_slot(band, i)] for i in range(params.SLOTS_PER_BAND)}}


def _db(ratio):
    return 10.0 * np.log10(ratio)


def measure(band, strong_k, seed, with_rule=True):
    """Metric changes and the second peak in every other slot.

    Accumulator values are referred to the requantizer input by 4^GAIN, so
    slots at different gains compare. The second peak of a slot is its
    largest cell within PHASE_WINDOW samples of the strong slot's peak phase
    and one bin of its peak bin.
    """
    band = params.band(band)
    loud = run(band, strong_k, seed, True, with_rule)
    quiet = run(band, strong_k, seed, False, with_rule)
    strong_i = strong_k + 7
    strong = loud["results"][strong_i]
    strong_peak = float(strong.peak) * 4.0 ** loud["gains"][strong_i]
    phases = np.arange(params.PERIOD)
    near = np.abs((phases - strong.phase + params.PERIOD // 2) % params.PERIOD - params.PERIOD // 2) <= PHASE_WINDOW
    bins = np.arange(max(0, strong.bin - 1), min(NUM_BINS, strong.bin + 2))

    slots = {}
    for i in range(params.SLOTS_PER_BAND):
        if i == strong_i:
            continue
        with_strong = loud["results"][i]
        without = quiet["results"][i]
        acc = with_strong.acc.astype(np.float64)
        window = acc[np.ix_(bins, np.flatnonzero(near))]
        b, p = np.unravel_index(int(np.argmax(window)), window.shape)
        cell_bin = int(bins[b])
        cell_phase = int(np.flatnonzero(near)[p])
        level = acc[cell_bin, cell_phase]
        floor = acc.mean()
        floor_quiet = without.acc.astype(np.float64).mean()
        offset = (cell_phase - strong.phase + params.PERIOD // 2) % params.PERIOD - params.PERIOD // 2
        slots[i] = {
            "distance": i - strong_i,
            "pnr": with_strong.pnr,
            "pnr_quiet": without.pnr,
            "pnr_change": with_strong.pnr - without.pnr,
            "floor_rise": _db(floor * 4.0 ** loud["gains"][i] / (floor_quiet * 4.0 ** quiet["gains"][i])),
            "second_over_floor": _db(level / floor),
            "second_quiet_over_floor": _db(without.acc[cell_bin, cell_phase] / without.acc.astype(np.float64).mean()),
            "second_below_strong": _db(strong_peak / (level * 4.0 ** loud["gains"][i])),
            "phase_offset": int(offset),
            "bin_offset": cell_bin - strong.bin,
            "own_peak_lost": (with_strong.phase, with_strong.bin) != (without.phase, without.bin),
            "gain": loud["gains"][i],
            "gain_quiet": quiet["gains"][i],
            "clip_count": with_strong.clip_count,
        }
    return {"strong": {"pnr": strong.pnr, "phase": strong.phase, "bin": strong.bin,
                       "gain": loud["gains"][strong_i], "clip_count": strong.clip_count,
                       "pnr_quiet": quiet["results"][strong_i].pnr},
            "slots": slots}


def own_position(case, band, i):
    """Code phase at which slot i should find its own satellite, and that satellite's Doppler."""
    signal = case["signals"][i]
    phase = (signal["code_phase"] + scenario.code_phase_offset(band)) % params.PERIOD
    return phase, signal["doppler_hz"]


def own_window(case, band, i, half_width=REACQ_HALF_WIDTH):
    """Window a receiver would predict for slot i: its own code phase, bins centred on its own Doppler."""
    phase, doppler = own_position(case, band, i)
    first = params.doppler_increment(doppler - (REACQ_NUM_BINS // 2) * REACQ_STEP)
    return params.Window(first, int(round(phase)) % params.PERIOD, half_width)


def found_own(result, centre, own_bin):
    """True when a result lies within one sample of the predicted code phase and in the own Doppler bin."""
    distance = abs((result.phase - centre + params.PERIOD // 2) % params.PERIOD - params.PERIOD // 2)
    return distance <= 1 and result.bin == own_bin


def measure_reacq(band, strong_k, seed, half_width=REACQ_HALF_WIDTH, with_rule=True):
    """The strong slot's neighbours searched in full and as a reacquisition in their own windows.

    The reacquisition searches REACQ_NUM_BINS bins of REACQ_STEP centred on
    the neighbour's own Doppler, so its own bin is the middle one. The same
    search is made without the strong satellite for reference.
    """
    band = params.band(band)
    loud = run(band, strong_k, seed, True, with_rule)
    quiet = run(band, strong_k, seed, False, with_rule)
    strong_i = strong_k + 7
    strong_phase, _ = own_position(loud["case"], band, strong_i)

    rows = {}
    for i in (strong_i - 1, strong_i + 1):
        if not 0 <= i < params.SLOTS_PER_BAND:
            continue
        _, doppler = own_position(loud["case"], band, i)
        window = own_window(loud["case"], band, i, half_width)
        phase = window.centre
        full_bin = int(round((doppler - DOPPLER_FIRST) / 500.0))
        searched = {}
        for name, figures in (("loud", loud), ("quiet", quiet)):
            cfg = figures["cfg"]
            cfg.reacq_num_bins = REACQ_NUM_BINS
            cfg.reacq_dop_step = params.doppler_increment(REACQ_STEP)
            q_re, q_im = figures["snapshots"][i]
            searched[name] = engine.correlate(q_re, q_im, cfg, window=window)
        full = loud["results"][i]
        reacq = searched["loud"]
        strong_distance = abs((strong_phase - window.centre + params.PERIOD / 2) % params.PERIOD - params.PERIOD / 2)
        rows[i] = {
            "distance": i - strong_i,
            "window": window,
            "strong_in_window": strong_distance <= half_width + 1,
            "full_found": found_own(full, phase, full_bin),
            "full_pnr": full.pnr,
            "full_phase": full.phase,
            "full_bin": full.bin,
            "full_moved": (full.phase, full.bin) != (quiet["results"][i].phase, quiet["results"][i].bin),
            "full_quiet_found": found_own(quiet["results"][i], phase, full_bin),
            "full_quiet_pnr": quiet["results"][i].pnr,
            "reacq_found": found_own(reacq, phase, REACQ_NUM_BINS // 2),
            "reacq_pnr": reacq.pnr,
            "reacq_phase": reacq.phase,
            "reacq_bin": reacq.bin,
            "reacq_flags": reacq.window_flags,
            "reacq_quiet_found": found_own(searched["quiet"], phase, REACQ_NUM_BINS // 2),
            "reacq_quiet_pnr": searched["quiet"].pnr,
        }
    return rows


def print_reacq(band, strong_k, seed, rows):
    print("leakage: {} strong slot k = {:+d}, seed {}, neighbours in full search and in reacquisition".format(
        params.band(band).name, strong_k, seed))
    print("  k    own phase  full search: found  PNR (quiet)          reacquisition: found  PNR (quiet)"
          "          flags")
    for i, row in rows.items():
        print("  {:+3d}  {:9d}  {:>18s}  {:5.2f} ({:5.2f}) dB     {:>20s}  {:5.2f} ({:5.2f}) dB    0x{:02x}".format(
            i - 7, row["window"].centre, "yes" if row["full_found"] else "no", row["full_pnr"],
            row["full_quiet_pnr"], "yes" if row["reacq_found"] else "no", row["reacq_pnr"],
            row["reacq_quiet_pnr"], row["reacq_flags"]))


def summarize_reacq(runs):
    """Own peaks found and their PNR over every neighbour run, full search against reacquisition."""
    rows = [row for figures in runs for row in figures.values()]
    print("leakage: {} neighbour runs, windows of +-{} samples over {} bins of {:.0f} Hz".format(
        len(rows), rows[0]["window"].half_width if rows else REACQ_HALF_WIDTH, REACQ_NUM_BINS, REACQ_STEP))
    for name, label in (("full", "full search"), ("reacq", "reacquisition")):
        found = [row for row in rows if row[name + "_found"]]
        quiet = [row for row in rows if row[name + "_quiet_found"]]
        text = "  {:14s} own peak found in {:2d} of {:2d} ({:2d} without the strong satellite)".format(
            label, len(found), len(rows), len(quiet))
        if found:
            pnrs = [row[name + "_pnr"] for row in found]
            text += ", PNR {:.1f} to {:.1f} dB".format(min(pnrs), max(pnrs))
        print(text)
        pnrs = [row[name + "_quiet_pnr"] for row in quiet]
        if pnrs:
            print("  {:14s} without the strong satellite, PNR {:.1f} to {:.1f} dB".format("", min(pnrs), max(pnrs)))
    moved = sum(row["full_moved"] for row in rows)
    print("  full search peak moved from its cell without the strong satellite in {} of {} runs".format(
        moved, len(rows)))
    inside = sum(row["strong_in_window"] for row in rows)
    print("  strong satellite's code phase inside the neighbour's window in {} of {} runs".format(inside, len(rows)))
    return rows


def print_measure(band, strong_k, seed, with_rule, figures):
    strong = figures["strong"]
    print("leakage: {} strong slot k = {:+d} ({} dB-Hz, others {} dB-Hz), seed {}, {}".format(
        params.band(band).name, strong_k, STRONG_CN0, OTHER_CN0, seed,
        "gains from the rule" if with_rule else "GAIN 5 everywhere"))
    print("  strong slot: peak at phase {} bin {}, PNR {:.2f} dB, GAIN {}, CLIP_COUNT {}".format(
        strong["phase"], strong["bin"], strong["pnr"], strong["gain"], strong["clip_count"]))
    print("  k    distance  GAIN  CLIP   PNR change  floor rise  second peak: over floor (quiet)  below strong  "
          "phase  bin  own peak")
    for i, row in figures["slots"].items():
        print("  {:+3d}  {:+3d}       {:2d}   {:5d}  {:+7.2f} dB  {:+6.2f} dB  {:+13.2f} dB ({:+5.2f})  {:8.2f} dB  "
              "{:+5d}  {:+3d}  {}".format(i - 7, row["distance"], row["gain"], row["clip_count"], row["pnr_change"],
                                         row["floor_rise"], row["second_over_floor"], row["second_quiet_over_floor"],
                                         row["second_below_strong"], row["phase_offset"], row["bin_offset"],
                                         "lost" if row["own_peak_lost"] else "kept"))


def summarize(runs):
    """Largest PNR change and the neighbours' second peak over several runs, by slot distance."""
    by_distance = {}
    for figures in runs:
        for row in figures["slots"].values():
            by_distance.setdefault(abs(row["distance"]), []).append(row)
    print("leakage: summary over {} runs by distance from the strong slot".format(len(runs)))
    print("  distance  PNR change (worst)  floor rise (range)   second peak over floor (range)  "
          "below strong (range)")
    for distance in sorted(by_distance):
        rows = by_distance[distance]

        def span(name):
            values = [r[name] for r in rows]
            return min(values), max(values)

        worst = min(r["pnr_change"] for r in rows)
        print("  {:8d}  {:+7.2f} dB          {:+5.2f} to {:+5.2f} dB   {:+6.2f} to {:+6.2f} dB             "
              "{:5.1f} to {:5.1f} dB".format(distance, worst, *span("floor_rise"), *span("second_over_floor"),
                                             *span("second_below_strong")))
    return by_distance


def main(argv=None):
    parser = argparse.ArgumentParser(description="Leakage of a strong satellite into the other slots.")
    parser.add_argument("--band", default="L1")
    parser.add_argument("--strong-k", type=int, default=0, help="frequency number of the strong slot")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--default-gain", action="store_true", help="keep GAIN 5 in every slot")
    parser.add_argument("--reacq", action="store_true",
                        help="also search each neighbour of the strong slot in its own reacquisition window")
    parser.add_argument("--half-width", type=int, default=REACQ_HALF_WIDTH, help="window half-width in samples")
    args = parser.parse_args(argv)

    if args.reacq:
        runs = []
        for seed in args.seeds:
            start = time.time()
            rows = measure_reacq(args.band, args.strong_k, seed, args.half_width, not args.default_gain)
            print_reacq(args.band, args.strong_k, seed, rows)
            print("  ({:.0f} s)".format(time.time() - start))
            runs.append(rows)
        summarize_reacq(runs)
        return 0

    runs = []
    for seed in args.seeds:
        start = time.time()
        figures = measure(args.band, args.strong_k, seed, not args.default_gain)
        print_measure(args.band, args.strong_k, seed, not args.default_gain, figures)
        print("  ({:.0f} s)".format(time.time() - start))
        runs.append(figures)
    summarize(runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
