"""Requantizer gain from the clip count."""

import argparse
import sys
import time

import numpy as np

from model import engine
from model import floating
from model import params
from model import scenario
from model.fixedpoint import rnd, sat

# Target window of CLIP_COUNT, out of 12,288 parts
CLIP_LOW = 1
CLIP_HIGH = 1500
GAIN_MIN = 0
GAIN_MAX = 15
GAINS = np.arange(GAIN_MIN, GAIN_MAX + 1)

# Front-end noise levels the rule is checked over, LSB rms per part
LEVEL_MIN = 3.0
LEVEL_MAX = 48.0

# C/N0 of the signals that measure the PNR at each gain
PROBE_CN0 = 48.0


def next_gain(gain, clip_count, lowest=GAIN_MIN):
    """GAIN for the next capture after a capture at gain read clip_count.

    lowest is one above the highest GAIN the slot has left upwards. A slot that
    a strong signal dominates has parts that are far from Gaussian, and can
    read 0 at one gain and more than CLIP_HIGH at the next lower one, so a
    step down never goes below lowest.
    """
    if clip_count < CLIP_LOW:
        return max(gain - 1, GAIN_MIN, min(lowest, gain))
    if clip_count > CLIP_HIGH:
        return min(gain + 1, GAIN_MAX)
    return gain


def in_window(clip_count):
    return CLIP_LOW <= clip_count <= CLIP_HIGH


def clip_counts(y_re, y_im):
    """CLIP_COUNT at every GAIN 0 to 15 for slot outputs (..., 6144); returns (..., 16)."""
    y_re = np.asarray(y_re, dtype=np.int64)
    y_im = np.asarray(y_im, dtype=np.int64)
    counts = []
    for gain in GAINS:
        _, flag_re = sat(rnd(y_re, int(gain)), 4)
        _, flag_im = sat(rnd(y_im, int(gain)), 4)
        counts.append(flag_re.sum(axis=-1) + flag_im.sum(axis=-1))
    return np.stack(counts, axis=-1)


def band_stream(band, noise_sigma, epochs, seed, signals=()):
    """Front-end samples of one band from its restart, noise and optional signals."""
    band = params.band(band)
    rng = np.random.default_rng(seed)
    length = epochs * band.samples_per_epoch
    x = rng.normal(0.0, noise_sigma, length) + 1j * rng.normal(0.0, noise_sigma, length)
    phases = rng.uniform(0.0, 2 * np.pi, len(signals))
    for signal, phase in zip(signals, phases):
        amplitude = scenario.signal_amplitude(float(signal["cn0_dbhz"]), noise_sigma, band)
        x += amplitude * scenario.glonass_signal(band, signal, 2, length, phase)
    return sat(np.round(x.real).astype(np.int64), 8)[0], sat(np.round(x.imag).astype(np.int64), 8)[0]


def slot_outputs(band, x_re, x_im, captures):
    """Slot outputs of every slot for captures at E = 2, 5, 8, ... from a restart at 0.

    Returns (y_re, y_im) shaped (captures, 14, 6144). GAIN does not act before
    the requantizer, so one run serves every gain.
    """
    band = params.band(band)
    cfg = params.Config()
    Y_re, Y_im, _ = engine.channelize(x_re, x_im, band)
    y_re = np.zeros((captures, params.SLOTS_PER_BAND, params.SNAPSHOT_LENGTH), np.int64)
    y_im = np.zeros_like(y_re)
    for capture in range(captures):
        j0 = params.PERIOD * (2 + 3 * capture)
        for i in range(params.SLOTS_PER_BAND):
            column = cfg.bin_map[params.engine_slot(band, i)]
            y_re[capture, i], y_im[capture, i], _ = engine.slot_process(
                Y_re[:, column], Y_im[:, column], band, 0, 0, 0, j0, params.SNAPSHOT_LENGTH)
    return y_re, y_im


def follow_rule(counts, start):
    """Gains of successive captures from GAIN start, given counts[capture, gain].

    Returns (gains, landed), where landed is the number of captures up to and
    including the first whose count is in the window, or None.
    """
    gain = start
    lowest = GAIN_MIN
    gains = []
    landed = None
    for capture in range(counts.shape[0]):
        gains.append(gain)
        count = counts[capture, gain]
        if landed is None and in_window(count):
            landed = capture + 1
        step = next_gain(gain, count, lowest)
        if step > gain:
            lowest = step
        gain = step
    return gains, landed


def settle_band(band, noise_sigma, captures, seed):
    """Follow the rule from every starting GAIN in every slot of a band at one noise level.

    Returns arrays over (slot, start): 'landed', the capture number of the
    first count in the window (-1 for never), 'changes', the GAIN changes
    after it, 'spread', the largest minus the smallest GAIN after it, and the
    set 'after' of every GAIN used after landing. 'counts' holds
    counts[capture, slot, gain].
    """
    epochs = 2 + 3 * captures + 2
    x_re, x_im = band_stream(band, noise_sigma, epochs, seed)
    y_re, y_im = slot_outputs(band, x_re, x_im, captures)
    counts = clip_counts(y_re, y_im)
    shape = (params.SLOTS_PER_BAND, len(GAINS))
    landed = np.full(shape, -1, np.int64)
    changes = np.zeros(shape, np.int64)
    spread = np.zeros(shape, np.int64)
    after = set()
    for i in range(params.SLOTS_PER_BAND):
        for start in GAINS:
            gains, first = follow_rule(counts[:, i, :], int(start))
            if first is None:
                continue
            landed[i, start] = first
            later = gains[first - 1:]
            changes[i, start] = sum(1 for a, b in zip(later, later[1:]) if a != b)
            spread[i, start] = max(later) - min(later)
            after.update(int(g) for g in later)
    return {"landed": landed, "changes": changes, "spread": spread, "after": sorted(after), "counts": counts}


def probe_signals(band, seed):
    """One signal per slot at PROBE_CN0 with its code phase and a Doppler on the 500 Hz grid."""
    rng = np.random.default_rng(seed)
    return [{"band": params.band(band).name, "slot_k": k, "cn0_dbhz": PROBE_CN0,
             "code_phase": float(np.round(rng.uniform(0, params.PERIOD), 2)),
             "doppler_hz": float(rng.integers(-8, 9) * 500)} for k in range(-7, 7)]


def pnr_by_gain(band, noise_sigma, seed, gains=GAINS):
    """PNR of a probe signal in every slot at each GAIN, fixed-point chain; returns ({gain: [14]}, float [14])."""
    signals = probe_signals(band, seed)
    x_re, x_im = band_stream(band, noise_sigma, 6, seed, signals)
    y_re, y_im = slot_outputs(band, x_re, x_im, 1)
    fixed = {int(g): [] for g in gains}
    reference = []
    for i, signal in enumerate(signals):
        cfg = params.Config()
        cfg.num_bins = 1
        cfg.dop_first = params.doppler_increment(signal["doppler_hz"])
        reference.append(floating.correlate_float(y_re[0, i] + 1j * y_im[0, i], cfg).pnr)
        for gain in gains:
            q_re, q_im, _ = engine.requantize(y_re[0, i], y_im[0, i], int(gain))
            fixed[int(gain)].append(engine.correlate(q_re, q_im, cfg).pnr)
    return {g: np.array(v) for g, v in fixed.items()}, np.array(reference)


def loss_table(band, seeds=(1, 2, 3), scale_steps=range(-16, 25, 4), gain=5):
    """PNR loss of the requantizer against its clip count, noise-dominated input at scaled levels.

    Each slot output of a probe case is scaled by 2^(k/8) before the
    requantizer, and its PNR through the floating-point correlator is compared
    with that of the unquantized output. Returns rows (sigma_q, mean count,
    lowest count, highest count, mean loss dB, standard error dB).
    """
    rows = []
    samples = {k: [] for k in scale_steps}
    for seed in seeds:
        signals = probe_signals(band, 100 + seed)
        x_re, x_im = band_stream(band, 12.0, 6, 100 + seed, signals)
        y_re, y_im = slot_outputs(band, x_re, x_im, 1)
        for i, signal in enumerate(signals):
            cfg = params.Config()
            cfg.num_bins = 1
            cfg.dop_first = params.doppler_increment(signal["doppler_hz"])
            for k in scale_steps:
                scale = 2.0 ** (k / 8.0)
                a_re = np.round(scale * y_re[0, i]).astype(np.int64)
                a_im = np.round(scale * y_im[0, i]).astype(np.int64)
                q_re, q_im, count = engine.requantize(a_re, a_im, gain, count=True)
                ideal = floating.correlate_float((a_re + 1j * a_im) * 2.0 ** -gain, cfg).pnr
                quantized = floating.correlate_float(q_re + 1j * q_im, cfg).pnr
                sigma = np.sqrt((a_re.var() + a_im.var()) / 2.0) * 2.0 ** -gain
                samples[k].append((sigma, count, ideal - quantized))
    for k in scale_steps:
        values = np.array(samples[k])
        rows.append((values[:, 0].mean(), values[:, 1].mean(), values[:, 1].min(), values[:, 1].max(),
                     values[:, 2].mean(), values[:, 2].std() / np.sqrt(len(values))))
    return rows


def check_level(band, level, captures, index, all_gains=True):
    """Rule and PNR figures of one band at one noise level.

    The rule passes when every slot from every starting GAIN lands in the
    window, and after landing changes GAIN at most once and by one step.
    Without all_gains the best gain is sought within two of the gains used.
    """
    settled = settle_band(band, level, captures, 1000 + index)
    used = settled["after"]
    if all_gains:
        gains = GAINS
    else:
        gains = np.arange(max(GAIN_MIN, used[0] - 2), min(GAIN_MAX, used[-1] + 2) + 1)
    fixed, reference = pnr_by_gain(band, level, 2000 + index, gains)
    mean = {g: float((fixed[g] - reference).mean()) for g in fixed}
    best = max(mean, key=mean.get)
    losses = [mean[best] - mean[g] for g in used]
    return {
        "ok": bool((settled["landed"] > 0).all() and (settled["changes"] <= 1).all()
                   and (settled["spread"] <= 1).all()),
        "landed": int(settled["landed"].max()),
        "changes": int(settled["changes"].max()),
        "used": used,
        "best": best,
        "losses": losses,
        "loss": max(losses),
        "pnr": mean,
    }


def levels(count):
    """Noise levels evenly spaced in dB over the front end's range."""
    return list(np.round(np.geomspace(LEVEL_MIN, LEVEL_MAX, count), 2))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Requantizer loss against the clip count, and the gain rule.")
    parser.add_argument("--levels", type=int, default=17, help="noise levels from 3 to 48 LSB rms")
    parser.add_argument("--captures", type=int, default=18, help="captures simulated at each level")
    args = parser.parse_args(argv)

    print("gain: requantizer PNR loss against CLIP_COUNT (probe signals at {} dB-Hz, GAIN 5, scaled slot outputs)"
          .format(PROBE_CN0))
    for band in params.BANDS:
        start = time.time()
        print("  {}  sigma_q  CLIP_COUNT mean (lowest, highest)  loss dB".format(band.name))
        for sigma, mean, low, high, loss, error in loss_table(band):
            print("      {:6.2f}  {:8.1f} ({:5d}, {:5d})  {:6.3f} +- {:.3f}".format(
                sigma, mean, int(low), int(high), loss, error))
        print("  ({:.0f} s)".format(time.time() - start))

    print("gain: rule window {} to {}, from every starting GAIN in every slot".format(CLIP_LOW, CLIP_HIGH))
    worst = {"landed": 0, "changes": 0, "loss": 0.0}
    ok = True
    for band in params.BANDS:
        for index, level in enumerate(levels(args.levels)):
            start = time.time()
            summary = check_level(band, level, args.captures, index)
            ok &= summary["ok"]
            for name in worst:
                worst[name] = max(worst[name], summary[name])
            print("  {} {:5.2f} LSB: in the window within {:2d} captures, then at most {} change{}, GAIN {} used, "
                  "PNR {} dB below the best gain ({}) ({:.0f} s)".format(
                      band.name, level, summary["landed"], summary["changes"], "" if summary["ok"] else " FAILED",
                      summary["used"], ", ".join("{:.3f}".format(v) for v in summary["losses"]), summary["best"],
                      time.time() - start))
    print("gain: in the window within {} captures, then at most {} change, at most {:.3f} dB below the best gain".format(
        worst["landed"], worst["changes"], worst["loss"]))
    print("gain: {}".format("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
