# Snapshot and search on the scenario cases

import numpy as np
import pytest

from model import engine, floating, scenario
import reference as spec

BANDS = ("L1", "L2")
SAMPLE_RATE = {"L1": 36e6, "L2": 28e6}
MARGIN_DB = 3.0
FLOAT_LIMIT_DB = 0.5
TONE_LIMIT_DB = 0.5


def pnr(result):
    return float(spec.pnr_db(float(result.peak), float(result.noise), result.num_bins))


def expected_offset(band, delay=0):
    """Output index minus the planted code phase: the prototype's centre (255.5) less the
    block end (63) in band samples, seen at 2.048 MHz, less the bias delay in outputs."""
    return (255.5 - 63) * 2.048e6 / SAMPLE_RATE[band] - delay / spec.RESAMPLE_STEP[band]


def signed(value):
    value %= 1 << 32
    return value - (1 << 32) if value >= 1 << 31 else value


def planted_slots(case):
    slots = {}
    for signal in case["signals"]:
        slot = 14 * BANDS.index(signal["band"]) + signal["slot_k"] + 7
        slots[slot] = signal
    return slots


def searched(results):
    return {slot: result for slot, result in enumerate(results) if result is not None}


def circular_distance(a, b, period=2048):
    difference = (a - b) % period
    return min(difference, period - difference)


@pytest.fixture(scope="module")
def ci_short(case_path):
    case = scenario.load(case_path("ci_short.json"))
    snapshots, results, flags = engine.run_engine(case, with_flags=True)
    return case, snapshots, results, flags


def check_search(case, results, noise_only_pnr, report):
    cfg = scenario.config(case)
    bin_hz = 2.048e6 / (1 << 32)
    first_hz = signed(cfg.dop_first) * bin_hz
    step_hz = signed(cfg.dop_step) * bin_hz
    found = searched(results)
    failures = []
    for slot, signal in sorted(planted_slots(case).items()):
        result = found[slot]
        band = signal["band"]
        expected_phase = (signal["code_phase"] + expected_offset(band, cfg.delay[slot])) % 2048
        expected_bin = (signal["doppler_hz"] - first_hz) / step_hz
        phase_error = circular_distance(result.phase, expected_phase)
        bin_error = abs(result.bin - expected_bin)
        value = pnr(result)
        report(f"slot {slot:2d} ({band} k {signal['slot_k']:+d}, {signal['cn0_dbhz']} dB-Hz): phase {result.phase} "
               f"(expected {expected_phase:.2f}), bin {result.bin} (expected {expected_bin:.2f}), PNR {value:.2f} dB")
        if phase_error > 1 or bin_error > 1 or value < noise_only_pnr + MARGIN_DB:
            failures.append(slot)
    assert not failures, f"slots {failures} missed their code phase, bin or PNR margin"


def test_model_offset_helper_matches_derivation(report):
    for band in BANDS:
        for delay in (0, 4095, 16383):
            assert abs(scenario.code_phase_offset(band, delay) - expected_offset(band, delay)) < 1e-9
    report(f"code phase offset L1 {expected_offset('L1'):.4f}, L2 {expected_offset('L2'):.4f} samples")


def test_ci_short_finds_planted_signals(ci_short, report):
    case, _, results, _ = ci_short
    planted = planted_slots(case)
    noise_only = [pnr(result) for slot, result in searched(results).items() if slot not in planted]
    assert noise_only, "the case has no noise-only slot to compare against"
    report(f"noise-only slots: PNR {', '.join(f'{value:.2f}' for value in noise_only)} dB, "
           f"planted slots must exceed {max(noise_only) + MARGIN_DB:.2f} dB")
    check_search(case, results, max(noise_only), report)


def test_ci_short_correlator_bit_exact(ci_short, report):
    case, snapshots, results, _ = ci_short
    cfg = scenario.config(case)
    for slot, result in searched(results).items():
        q_re, q_im = snapshots[slot]
        expected = spec.spec_correlate(q_re, q_im, cfg.num_bins, cfg.dop_first, cfg.dop_step,
                                       cfg.sched_fwd, cfg.sched_inv, cfg.pow_shift)
        got = (int(result.peak), int(result.phase), int(result.bin), int(result.noise))
        report(f"slot {slot:2d}: model {got}, spec arithmetic "
               f"{(expected['peak'], expected['phase'], expected['bin'], expected['noise'])}")
        assert got == (expected["peak"], expected["phase"], expected["bin"], expected["noise"])
        assert [bool(f) for f in result.stage_flags["fwd"]] == expected["fwd"]
        assert [bool(f) for f in result.stage_flags["inv"]] == expected["inv"]
        assert bool(result.stage_flags["code"]) == expected["code"]
        assert bool(result.stage_flags["power"]) == expected["power"]


@pytest.mark.parametrize("band", BANDS)
def test_ci_short_snapshots_bit_exact(ci_short, tables, band, report):
    case, snapshots, results, _ = ci_short
    cfg = scenario.config(case)
    streams = scenario.generate(case)
    restart = case["restart_epoch"][band]
    capture = case["capture_epoch"]
    per_epoch = spec.EPOCH_SAMPLES[band]
    first_output = 2048 * (capture - restart)
    step = spec.RESAMPLE_STEP[band]
    channel_samples = (((first_output + 6144) * step + 16383) >> 12) + 4

    x_re, x_im = (np.asarray(part, dtype=np.int64) for part in streams[band])
    start = restart * per_epoch
    x_re = x_re[start:start + 64 * channel_samples]
    x_im = x_im[start:start + 64 * channel_samples]
    assert len(x_re) == 64 * channel_samples, "scenario stream too short for the capture"
    sched = cfg.sched_chan_l1 if band == "L1" else cfg.sched_chan_l2
    channel_re, channel_im, _ = spec.spec_channelize(x_re, x_im, np.asarray(tables.h), sched)

    checked = 0
    for slot, result in searched(results).items():
        if slot // 14 != BANDS.index(band):
            continue
        i = slot % 14
        column = cfg.bin_map[slot]
        y_re, y_im, *_ = spec.slot_spec(channel_re[:, column], channel_im[:, column], band, cfg.freq[slot],
                                        cfg.phase[slot], cfg.delay[slot], first_output, 6144)
        q_re, _ = spec.requant(y_re, cfg.gains[slot], 4)
        q_im, _ = spec.requant(y_im, cfg.gains[slot], 4)
        got_re, got_im = (np.asarray(part) for part in snapshots[slot])
        mismatches = np.count_nonzero((got_re != q_re) | (got_im != q_im))
        report(f"{band} slot {i} (bin {column}): {mismatches} of 6144 snapshot samples differ from the spec chain")
        assert mismatches == 0
        checked += 1
    assert checked > 0


def test_ci_short_fixed_against_float(ci_short, report):
    case, _, results, _ = ci_short
    _, float_results = floating.run_engine_float(case)
    check_fixed_against_float(case, results, float_results, report)


def check_fixed_against_float(case, results, float_results, report):
    worst = 0.0
    for slot in sorted(planted_slots(case)):
        fixed_value = pnr(results[slot])
        float_value = pnr(float_results[slot])
        report(f"slot {slot:2d}: fixed {fixed_value:.3f} dB, float {float_value:.3f} dB, "
               f"difference {fixed_value - float_value:+.3f} dB")
        worst = max(worst, abs(fixed_value - float_value))
    assert worst <= FLOAT_LIMIT_DB, f"fixed and float PNR differ by {worst:.3f} dB"


def overflow_summary(flags, results):
    found = {}
    for band in BANDS:
        for stage, flag in enumerate(np.asarray(flags["bands"][band]["fft"])):
            found[f"{band} channelizer FFT stage {stage}"] = bool(flag)
        found[f"{band} mixer"] = bool(flags["bands"][band]["mix"])
        found[f"{band} Farrow"] = bool(flags["bands"][band]["farrow"])
    for slot, result in searched(results).items():
        for name in ("fwd", "inv"):
            for stage, flag in enumerate(np.asarray(result.stage_flags[name])):
                found[f"slot {slot} {name} stage {stage}"] = bool(flag)
        found[f"slot {slot} code product"] = bool(result.stage_flags["code"])
        found[f"slot {slot} power"] = bool(result.stage_flags["power"])
    return found


def test_strong_tone(case_path, report):
    case = scenario.load(case_path("tone30.json"))
    tone = case["tone"]
    assert tone and tone["level_db"] >= 30
    tone_slot = 14 * BANDS.index(tone["band"]) + tone["slot_k"] + 7
    cfg = scenario.config(case)

    report(f"running tone30 with a {tone['level_db']} dB tone in slot {tone_slot}")
    _, with_tone, flags = engine.run_engine(case, with_flags=True)
    overflows = overflow_summary(flags, with_tone)
    raised = [name for name, flag in overflows.items() if flag]
    report(f"{len(overflows)} saturation points checked, raised: {raised or 'none'}")
    assert not raised

    report("running the same seed without the tone")
    streams = dict(scenario.generate(case, tone=False))
    streams["restart_epoch"] = case["restart_epoch"]
    streams["capture_epoch"] = case["capture_epoch"]
    _, without_tone = engine.run_engine(streams, cfg)

    worst = 0.0
    for slot, result in searched(with_tone).items():
        if slot == tone_slot:
            continue
        change = pnr(result) - pnr(without_tone[slot])
        worst = max(worst, abs(change))
        if abs(change) > 0.1:
            report(f"slot {slot:2d}: PNR moved {change:+.3f} dB")
    report(f"largest PNR change outside slot {tone_slot}: {worst:.3f} dB (limit {TONE_LIMIT_DB} dB)")
    assert worst <= TONE_LIMIT_DB


@pytest.mark.full
def test_full28_search(case_path, report):
    noise_case = scenario.load(case_path("noise_long.json"))
    report("running noise_long for the noise-only PNR")
    _, noise_results = engine.run_engine(noise_case)
    noise_only = [pnr(result) for result in searched(noise_results).values()]
    report(f"noise-only PNR over {len(noise_only)} slots: {min(noise_only):.2f} to {max(noise_only):.2f} dB")

    case = scenario.load(case_path("full28.json"))
    assert case["num_bins"] == noise_case["num_bins"]
    report("running full28, fixed and float")
    _, results = engine.run_engine(case)
    _, float_results = floating.run_engine_float(case)
    check_search(case, results, max(noise_only), report)
    check_fixed_against_float(case, results, float_results, report)
