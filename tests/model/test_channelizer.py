# Channelizer against a direct downconversion

import numpy as np
import pytest

from model import engine
from model import tables as tables_module
import reference as spec

DEFAULT_SCHED = 26


def fixed_channelize(x, band="L1", sched=DEFAULT_SCHED):
    y_re, y_im, flags = engine.channelize(np.round(x.real).astype(np.int64), np.round(x.imag).astype(np.int64),
                                          band, sched)
    return np.asarray(y_re) + 1j * np.asarray(y_im), flags


def direct_channels(x, h, blocks):
    """sum_n h[n] x[64 m + 63 - n] exp(-j 2 pi c (64 m + 63 - n) / 64) for c = -32..31."""
    padded = np.concatenate([np.zeros(511, dtype=complex), x])
    n = np.arange(512)
    channels = np.arange(-32, 32)
    out = np.zeros((blocks, 64), dtype=complex)
    for m in range(blocks):
        index = 64 * m + 63 - n
        segment = padded[index + 511]
        rotation = np.exp(-2j * np.pi * np.outer(index, channels) / 64)
        out[m] = (h * segment) @ rotation
    return channels, out


def test_matches_direct_downconversion(tables, report):
    rng = np.random.default_rng(64)
    blocks = 96
    x = rng.integers(-128, 128, 64 * blocks) + 1j * rng.integers(-128, 128, 64 * blocks)
    got, flags = fixed_channelize(x)
    h = np.asarray(tables.h, dtype=float)
    channels, direct = direct_channels(x, h, blocks)

    # bin (-c) mod 64 carries channel c, with the constant phase exp(-j 2 pi c / 64) of the branch order
    scale = 2.0 ** -(spec.CHAN_FIR_SHIFT + spec.total_shift(DEFAULT_SCHED, 3))
    bins = (-channels) % 64
    expected = direct * np.exp(-2j * np.pi * channels / 64) * scale
    error = got[:, bins] - expected
    parts = np.concatenate([error.real.ravel(), error.imag.ravel()])

    # FIR rounding (1/12 per part) carried through the FFT, plus the FFT's own rounding
    branch_power = np.mean(np.abs(x) ** 2) * np.sum(h ** 2) / 64 / 2 ** (2 * spec.CHAN_FIR_SHIFT)
    fft_gain = 64 / 4 ** spec.total_shift(DEFAULT_SCHED, 3)
    sigma = np.sqrt(fft_gain / 12 + spec.fft_rounding_variance(64, DEFAULT_SCHED, branch_power))
    rms = np.sqrt(np.mean(parts ** 2))
    report(f"{blocks} blocks x 64 channels against the direct sum: rms error {rms:.3f} LSB, predicted {sigma:.3f}, "
           f"max {np.max(np.abs(parts)):.2f}")
    assert not np.any(flags["fft"])
    assert 0.7 * sigma <= rms <= 1.3 * sigma
    assert np.max(np.abs(parts)) <= 6 * sigma

    # a wrong bin map would leave errors the size of the signal
    swapped = got[:, (channels % 64)] - expected
    assert np.sqrt(np.mean(np.abs(swapped) ** 2)) > 100 * sigma


@pytest.mark.parametrize("band, sched", [("L1", DEFAULT_SCHED), ("L2", 0b011011)])
def test_bit_exact_polyphase_definition(tables, band, sched, report):
    rng = np.random.default_rng(3)
    x_re = rng.integers(-128, 128, 64 * 40)
    x_im = rng.integers(-128, 128, 64 * 40)
    x_re[64 * 20:64 * 24] = 127
    y_re, y_im, flags = engine.channelize(x_re, x_im, band, sched)
    ref_re, ref_im, fft_flags = spec.spec_channelize(x_re, x_im, np.asarray(tables.h), sched)
    mismatches = np.count_nonzero((np.asarray(y_re) != ref_re) | (np.asarray(y_im) != ref_im))
    report(f"{band}, sched {sched:#x}: {mismatches} of {ref_re.size} channel samples differ from the polyphase "
           f"definition")
    assert mismatches == 0
    assert [bool(f) for f in np.asarray(flags["fft"])] == fft_flags


def test_branch_sum_stays_inside_s18(tables, report):
    # Sum |h| by branch from the table the RTL reads, one word per branch
    branches = tables_module.read_mem(tables_module.GEN_DIR / "chan_proto_branch.mem", 18, 8)
    assert branches.shape == (64, 8)
    largest_v = 128 * int(np.abs(branches).sum(axis=1).max())
    largest_u = spec.exact_rnd(largest_v, spec.CHAN_FIR_SHIFT)
    report(f"bound on |v| for |x| <= 128: {largest_v:,} ({largest_v / 2 ** 25:.3f} of 2^25), "
           f"rounded {largest_u:,} against the s18 limit 131,071")
    assert largest_u <= 131071, "the branch sum can saturate, so the channelizer needs its saturation back"
    assert engine.fir_bound(tables.h) == (largest_v, largest_u)

    # Drive -128 against each positive and 127 against each negative coefficient of the worst branch
    worst = int(np.argmax(np.abs(branches).sum(axis=1)))
    positive = int(branches[worst][branches[worst] > 0].sum())
    negative = -int(branches[worst][branches[worst] < 0].sum())
    x = np.zeros(64 * 8, np.int64)
    for t in range(8):
        x[64 * (7 - t) + 63 - worst] = -128 if branches[worst, t] > 0 else 127
    v_re, _ = engine.polyphase_fir(x, x, tables)
    report(f"branch {worst} of block 7 with the worst s8 input: v = {v_re[7, worst]:,}, "
           f"{largest_v + v_re[7, worst]:,} inside the bound")
    assert v_re[7, worst] == -(128 * positive + 127 * negative)
    assert abs(v_re[7, worst]) <= largest_v


@pytest.mark.parametrize("channel", [1, 8, 14, 31, -32, -5])
def test_tone_lands_in_its_bin(channel, report):
    n = np.arange(64 * 32)
    x = 100 * np.exp(2j * np.pi * channel * n / 64)
    y, _ = fixed_channelize(np.round(x.real) + 1j * np.round(x.imag))
    settled = y[8:]
    power = np.mean(np.abs(settled) ** 2, axis=0)
    target = (-channel) % 64
    rejection = 10 * np.log10(power[target] / np.max(np.delete(power, target)))
    phase_error = np.angle(settled[:, target] * np.exp(-2j * np.pi * channel * 63 / 64))
    report(f"tone at channel {channel}: bin {np.argmax(power)} (expected {target}), next bin {rejection:.1f} dB down, "
           f"phase spread {np.ptp(phase_error):.4f} rad")
    assert np.argmax(power) == target
    assert rejection > 40
    assert np.max(np.abs(phase_error)) < 0.01


def test_restart_only_at_even_epochs(report):
    # steady tones at the centres of L1 channels 10 and 11, indexed from epoch 0
    epoch = spec.EPOCH_SAMPLES["L1"]
    length = 64 * 48
    relative = {}
    outputs = {}
    for restart in range(5):
        n = epoch * restart + np.arange(length)
        x = 50 * np.exp(2j * np.pi * 10 * n / 64) + 50 * np.exp(2j * np.pi * 11 * n / 64)
        y, _ = fixed_channelize(np.round(x.real) + 1j * np.round(x.imag))
        outputs[restart] = y[8:]
        relative[restart] = np.angle(np.mean(y[8:, (-11) % 64] * np.conj(y[8:, (-10) % 64])))

    expected = np.angle(np.exp(-2j * np.pi / 64))
    for restart, angle in relative.items():
        report(f"restart at epoch {restart}: channel 11 against channel 10 at {np.degrees(angle):+.2f} deg")
    assert abs(relative[0] - expected) < 1e-3
    for restart in (2, 4):
        assert np.array_equal(outputs[restart], outputs[0])
        assert abs(np.angle(np.exp(1j * (relative[restart] - relative[0])))) < 1e-3

    # 36,000 samples is 562.5 channel samples, so an odd epoch turns channel 11 over
    for restart in (1, 3):
        assert abs(abs(np.angle(np.exp(1j * (relative[restart] - relative[0])))) - np.pi) < 1e-3
