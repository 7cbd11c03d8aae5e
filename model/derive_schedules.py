"""Derivation of the default shift schedules from the strong-tone case."""

import argparse
import sys
import time
from pathlib import Path

import numpy as np

from model import engine
from model import fft
from model import floating
from model import gen_tables
from model import params
from model import scenario
from model import tables as tables_module

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
S18_MAX = 131071


def db(ratio):
    return 20.0 * np.log10(np.maximum(ratio, 1e-300))


def pack(shifts):
    return sum(s << (2 * i) for i, s in enumerate(shifts))


def shift_early(total, stages):
    """Arrangement with the shifts as early as possible, at most 2 per stage."""
    shifts = []
    for _ in range(stages):
        step = min(2, total)
        shifts.append(step)
        total -= step
    return shifts


def spread(total, stages):
    """Arrangement with one shift per stage from stage 0, then a second from stage 0."""
    shifts = [0] * stages
    for i in range(total):
        shifts[i % stages] += 1
    return shifts


def prototype_report(tables):
    print("Prototype filter")
    h = tables.h.astype(np.float64)
    spectrum = np.abs(np.fft.rfft(h, 64 * 8192))
    frequency = np.arange(len(spectrum)) / 8192.0
    response = db(spectrum / spectrum[0])
    half_db = frequency[np.argmax(response < -0.5)]
    three_db = frequency[np.argmax(response < -3.0)]
    stop = response[frequency >= 0.8].max()
    print("  Kaiser beta {}, DC gain {} (2^{:.2f})".format(gen_tables.KAISER_BETA, int(tables.h.sum()),
                                                          np.log2(tables.h.sum())))
    for band in params.BANDS:
        print("  {}: -0.5 dB at {:.3f} channel = {:.1f} kHz, -3 dB at {:.1f} kHz".format(
            band.name, half_db, half_db * band.channel_spacing / 1e3, three_db * band.channel_spacing / 1e3))
    print("  largest response beyond 0.8 channel from the centre {:.1f} dB".format(stop))
    worst = 128 * np.abs(tables.h).reshape(params.TAPS, params.BRANCHES).sum(axis=0).max()
    print("  largest |v| from s8 input {} = {:.3f} of 2^25, so the FIR flag cannot be set".format(
        int(worst), worst / 2.0 ** 25))
    return half_db


def offset_report():
    print("Code-phase offset (prototype centre 192.5 band samples behind the block's last sample)")
    for band in params.BANDS:
        print("  {}: {:.3f} samples at 2.048 MHz".format(band.name, scenario.code_phase_offset(band)))


def gain_report(case):
    print("Gain structure, noise only, sigma {} per component".format(case["noise_sigma"]))
    cfg = scenario.config(case)
    streams = scenario.generate(case, tone=False, signals=False)
    x_re, x_im = streams["L1"]
    v_re, _ = engine.polyphase_fir(x_re, x_im)
    Y_re, Y_im, _ = engine.channelize(x_re, x_im, "L1", cfg.sched_chan_l1)
    column = cfg.bin_map[7]
    y_re, y_im, _ = engine.slot_process(Y_re[:, column], Y_im[:, column], "L1", 0, 0, 0, 2 * params.PERIOD,
                                       params.SNAPSHOT_LENGTH)
    print("  sigma: input {:.1f}, branch sum u {:.0f}, channel output {:.0f}, slot output {:.1f}".format(
        x_re.std(), v_re.std() / 2 ** params.CHAN_FIR_SHIFT, Y_re.std(), y_re.std()))
    best = None
    for gain in (4, 5, 6):
        q_re, _, _ = engine.requantize(y_re, y_im, gain)
        clipped = np.mean((q_re == -8) | (q_re == 7))
        print("  GAIN {}: snapshot sigma {:.2f} LSB, {:.2%} of parts at -8 or 7".format(gain, q_re.std(), clipped))
        if best is None and clipped < 0.02:
            best = gain
    print("  chosen GAIN {} (first with under 2% of parts clipped)".format(best))
    return best


def channel_report(case):
    print("Channel FFT with the 30 dB tone ({} Hz from the centre of L1 slot {:+d})".format(
        case["tone"].get("offset_hz", 0.0), case["tone"]["slot_k"]))
    streams = scenario.generate(case)
    x_re, x_im = streams["L1"]
    tone_bin = (-(params.L1.c0 + case["tone"]["slot_k"])) % params.BRANCHES
    print("  tone amplitude {:.1f} LSB at the input".format(scenario.tone_amplitude(case["tone"]["level_db"],
                                                                                  case["noise_sigma"])))
    chosen = None
    for total in (4, 5, 6):
        shifts = shift_early(total, 3)
        Y_re, Y_im, flags = engine.channelize(x_re, x_im, "L1", pack(shifts))
        peak = max(np.abs(Y_re[8:, tone_bin]).max(), np.abs(Y_im[8:, tone_bin]).max())
        y_re, y_im, slot_flags = engine.slot_process(Y_re[:, tone_bin], Y_im[:, tone_bin], "L1", 0, 0, 0,
                                                     2 * params.PERIOD, params.SNAPSHOT_LENGTH)
        mixer_peak = max(np.abs(y_re).max(), np.abs(y_im).max())
        ok = not flags["fft"].any() and not slot_flags["mix"] and not slot_flags["farrow"]
        print("  shifts {} (0x{:02x}): tone part {:6d} ({:+.1f} dB of s18), stage flags {}, slot output {:5d} "
              "({:+.1f} dB of s14), mixer/Farrow flags {}/{}".format(
                  shifts, pack(shifts), int(peak), db(peak / S18_MAX), flags["fft"].astype(int).tolist(),
                  int(mixer_peak), db(mixer_peak / 8191.0), int(slot_flags["mix"]), int(slot_flags["farrow"])))
        if ok and chosen is None:
            chosen = pack(shifts)
    print("  chosen 0x{:02x} (fewest shifts with no flag, shifts placed early)".format(chosen))
    return chosen


def forward_report(tables):
    print("Forward FFT and code product, bound over every 4-bit snapshot")
    largest = np.hypot(8, 8) * 8191
    spectrum = np.hypot(tables.code_spec[:, 0], tables.code_spec[:, 1]).max()
    print("  |d| <= 8 sqrt(2) x 8191 = {:.0f}; |C| <= {:.0f}".format(largest, spectrum))
    chosen = None
    for total in (10, 11, 12):
        bound = largest * params.PERIOD / 2.0 ** total
        product = bound * spectrum / 2.0 ** params.CODE_PRODUCT_SHIFT
        print("  {} shifts: |X| <= {:.0f} ({:+.1f} dB of s18), |Y| <= {:.0f}".format(
            total, bound, db(bound / S18_MAX), product))
        if chosen is None and bound * 1.001 < S18_MAX and product * 1.001 < S18_MAX:
            chosen = pack(shift_early(total, 6))
    print("  chosen 0x{:03x} (fewest shifts that can never overflow, shifts placed early)".format(chosen))
    return chosen


def inverse_report(cfg):
    print("Inverse FFT and power, largest correlation of a 4-bit snapshot (7 x code on both parts)")
    code = np.tile(gen_tables.code_samples(), 3) * 7
    search = params.Config()
    search.num_bins = 1
    search.dop_first = 0
    search.sched_fwd = cfg.sched_fwd
    chosen_inv = None
    for total in (4, 5, 6):
        search.sched_inv = pack(spread(total, 6))
        search.pow_shift = 0
        result = engine.correlate(code, code, search, trace=True)
        y_re, y_im = result.trace["inv"]
        peak = max(np.abs(y_re).max(), np.abs(y_im).max())
        power = int((y_re.astype(np.int64) ** 2 + y_im.astype(np.int64) ** 2).max())
        print("  shifts {} (0x{:03x}): peak part {:6d} ({:+.1f} dB of s18), |y|^2 = 2^{:.2f}".format(
            spread(total, 6), search.sched_inv, int(peak), db(peak / S18_MAX), np.log2(power)))
        if chosen_inv is None and peak <= S18_MAX // 2:
            chosen_inv = (search.sched_inv, power)
    sched_inv, power = chosen_inv
    pow_shift = int(np.ceil(np.log2(power / float((1 << 24) - 1))))
    print("  chosen SCHED_INV 0x{:03x} (fewest shifts leaving a factor 2 of headroom, one per stage)".format(sched_inv))
    print("  chosen POW_SHIFT {} (smallest that keeps that peak's power inside u24)".format(pow_shift))
    return sched_inv, pow_shift


def run(case, cfg, tone=True, with_float=False):
    streams = scenario.generate(case, tone=tone)
    _, results, flags = engine.run_engine(streams, cfg, with_flags=True)
    float_results = floating.run_engine_float(streams, cfg)[1] if with_float else None
    return results, flags, float_results


def tone_check(case, cfg):
    print("Strong tone check, tone30 with and without the tone")
    start = time.time()
    with_tone, flags, _ = run(case, cfg)
    without_tone, flags_quiet, _ = run(case, cfg, tone=False)
    tone_slot = case["tone"]["slot_k"] + 7
    overflow = flags["overflow"]
    print("  OVERFLOW register with the tone 0x{:07x}, without 0x{:07x}".format(overflow, flags_quiet["overflow"]))
    moves = [abs(a.pnr - b.pnr) for s, (a, b) in enumerate(zip(with_tone, without_tone)) if s != tone_slot]
    worst = int(np.argmax(moves))
    worst_slot = worst if worst < tone_slot else worst + 1
    print("  tone slot {} PNR {:.2f} dB with the tone, {:.2f} dB without".format(
        tone_slot, with_tone[tone_slot].pnr, without_tone[tone_slot].pnr))
    print("  largest PNR change in another slot {:.2f} dB (slot {}), limit 0.5 dB".format(max(moves), worst_slot))
    print("  ({:.0f} s)".format(time.time() - start))
    return overflow == 0 and max(moves) <= 0.5


def float_check(names, cfg_for):
    print("Fixed against floating point, PNR in dB")
    worst_all = 0.0
    for name in names:
        case = scenario.load(CASES / "{}.json".format(name))
        cfg = cfg_for(case)
        start = time.time()
        results, _, float_results = run(case, cfg, tone=False, with_float=True)
        diffs = [r.pnr - f.pnr for r, f in zip(results, float_results) if r is not None]
        cn0 = [s["cn0_dbhz"] for s in case["signals"]]
        worst = max(abs(d) for d in diffs)
        worst_all = max(worst_all, worst)
        print("  {:10s} {:2d} slots, C/N0 {}-{} dB-Hz: mean {:+.3f}, largest |difference| {:.3f} ({:.0f} s)".format(
            name, len(diffs), min(cn0) if cn0 else "-", max(cn0) if cn0 else "-", np.mean(diffs), worst,
            time.time() - start))
    print("  largest |difference| {:.3f} dB, limit 0.5 dB".format(worst_all))
    return worst_all <= 0.5


def main(argv=None):
    parser = argparse.ArgumentParser(description="Derive the default shift schedules and check them.")
    parser.add_argument("--quick", action="store_true", help="skip the fixed against float runs")
    args = parser.parse_args(argv)

    tables = tables_module.load()
    prototype_report(tables)
    offset_report()
    tone_case = scenario.load(CASES / "tone30.json")
    gain = gain_report(tone_case)
    sched_chan = channel_report(tone_case)
    sched_fwd = forward_report(tables)
    cfg = params.Config()
    cfg.sched_fwd = sched_fwd
    sched_inv, pow_shift = inverse_report(cfg)

    derived = {"SCHED_CHAN_L1_DEFAULT": sched_chan, "SCHED_CHAN_L2_DEFAULT": sched_chan,
               "SCHED_FWD_DEFAULT": sched_fwd, "SCHED_INV_DEFAULT": sched_inv,
               "POW_SHIFT_DEFAULT": pow_shift, "GAIN_DEFAULT": gain}
    print("Derived values")
    stale = []
    for name, value in derived.items():
        committed = getattr(gen_tables, name)
        print("  {:22s} 0x{:03x} ({}) committed 0x{:03x}".format(name, value, value, committed))
        if value != committed:
            stale.append(name)
    if stale:
        print("derive_schedules: FAIL, committed values differ: {}".format(", ".join(stale)))
        return 1

    def case_config(case):
        return scenario.config(case)

    ok = tone_check(tone_case, scenario.config(tone_case))
    if not args.quick:
        ok &= float_check(["ci_short", "full28", "tone30"], case_config)
    print("derive_schedules: {}".format("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
