# Slot NCO, Farrow resampler and requantizer

import numpy as np
import pytest

from model import engine
import reference as spec

TWO_32 = 1 << 32


def slot_outputs(z, band, freq=0, phase=0, delay=0, j0=0, count=4096):
    y_re, y_im, flags = engine.slot_process(np.round(z.real).astype(np.int64), np.round(z.imag).astype(np.int64),
                                            band, freq, phase, delay, j0, count)
    return np.asarray(y_re) + 1j * np.asarray(y_im), flags


def needed_samples(band, j0, count, delay=16383):
    return (((j0 + count) * spec.RESAMPLE_STEP[band] + delay) >> 12) + 4


def catmull_rom(w, n0, mu):
    padded = np.concatenate([[0], w, [0, 0, 0]])
    weights = spec.keys_weights(mu / 4096)
    return sum(weight * padded[n0 + offset + 1] for weight, offset in zip(weights, (-1, 0, 1, 2)))


@pytest.mark.parametrize("band", ["L1", "L2"])
def test_farrow_all_fractions(band, report):
    rng = np.random.default_rng(12)
    count = 8192
    length = needed_samples(band, 0, count, 0)
    z = rng.integers(-96000, 96001, length) + 1j * rng.integers(-96000, 96001, length)
    y, flags = slot_outputs(z, band, count=count)

    # independent mixer, then the exact kernel on its output
    w_re, w_im, _ = spec.slot_mix(z.real.astype(np.int64), z.imag.astype(np.int64), 0, 0)
    n0, mu = spec.resample_positions(band, 0, 0, count)
    assert set(mu.tolist()) == set(range(4096)), "not every 12-bit fraction was exercised"
    exact = catmull_rom(w_re, n0, mu) + 1j * catmull_rom(w_im, n0, mu)

    # three products rounded to 12 bits, carried by mu and mu^2, then the final halving
    fraction = mu / 4096
    bound = 0.5 + (1 + fraction + fraction ** 2) / 4 + 1e-9
    error = y - exact
    worst = max(np.max(np.abs(error.real) - bound), np.max(np.abs(error.imag) - bound))
    report(f"{band}: {count} outputs over all 4,096 fractions, max error {np.max(np.abs(error.real)):.3f} / "
           f"{np.max(np.abs(error.imag)):.3f} LSB against the bound 0.5 + (1 + mu + mu^2) / 4 (at most 1.25)")
    assert worst <= 0
    assert not flags["farrow"] and not flags["mix"]

    # a zero fraction returns x_0 unchanged
    at_zero = mu == 0
    assert np.array_equal(y[at_zero].real, w_re[n0[at_zero]]) and np.array_equal(y[at_zero].imag, w_im[n0[at_zero]])


@pytest.mark.parametrize("band, freq, phase, delay, j0",
                         [("L1", 0, 0, 0, 0), ("L1", 0x12345678, 0x9ABCDEF0, 5000, 6144),
                          ("L2", 0xFFFF0000, 0x40000000, 16383, 4096), ("L2", 77777777, 1, 1, 0)])
def test_bit_exact_slot_definition(band, freq, phase, delay, j0, report):
    rng = np.random.default_rng(freq & 0xFFFF)
    count = 6144
    length = needed_samples(band, j0, count)
    z = rng.integers(-131072, 131072, length) + 1j * rng.integers(-131072, 131072, length)
    z[100:140] = 131071 + 131071j
    y, flags = slot_outputs(z, band, freq, phase, delay, j0, count)
    ref_re, ref_im, _, _, mix_flag, farrow_flag = spec.slot_spec(z.real.astype(np.int64), z.imag.astype(np.int64),
                                                                 band, freq, phase, delay, j0, count)
    mismatches = np.count_nonzero((y.real != ref_re) | (y.imag != ref_im))
    report(f"{band} FREQ {freq:#x} BIAS_PHASE {phase:#x} DELAY {delay} from j = {j0}: {mismatches} of {count} "
           f"outputs differ; flags mix {flags['mix']}/{mix_flag}, Farrow {flags['farrow']}/{farrow_flag}")
    assert mismatches == 0
    assert bool(flags["mix"]) == mix_flag and bool(flags["farrow"]) == farrow_flag


def test_constant_input_is_exact(report):
    z = np.full(1200, 40000 - 25000j)
    y, _ = slot_outputs(z, "L1", count=4096)
    w_re, w_im, _ = spec.slot_mix(z.real.astype(np.int64), z.imag.astype(np.int64), 0, 0)
    settled = y[8:]
    report(f"constant input: {np.count_nonzero(settled != w_re[5] + 1j * w_im[5])} outputs differ from the mixed constant")
    assert np.all(settled == w_re[5] + 1j * w_im[5])


@pytest.mark.parametrize("band, offset_hz", [("L1", 37_100.0), ("L1", -200_000.0), ("L2", 150_000.0), ("L2", -9_999.0)])
def test_nco_removes_residual_offset(band, offset_hz, report):
    rate = spec.CHANNEL_RATE[band]
    n = np.arange(needed_samples(band, 64, 8192))
    z = 60000 * np.exp(2j * np.pi * offset_hz / rate * n)
    freq = int(round(offset_hz / rate * TWO_32)) % TWO_32
    y, _ = slot_outputs(z, band, freq=freq, j0=64, count=8192)
    deviation = np.angle(y * np.conj(np.mean(y)))

    still, _ = slot_outputs(z, band, freq=0, j0=64, count=8192)
    report(f"{band} tone at {offset_hz:+.0f} Hz, FREQ {freq:#010x}: phase within {np.max(np.abs(deviation)):.4f} rad "
           f"(limit 2 pi / 1024), without the NCO the phase spans {np.ptp(np.unwrap(np.angle(still))):.0f} rad")
    assert np.max(np.abs(deviation)) < 2 * np.pi / 1024
    assert np.ptp(np.unwrap(np.angle(still))) > 10


@pytest.mark.parametrize("bias_phase", [1 << 30, 1 << 31, 3 << 30, 123456789, 0xFFFFFFFF])
def test_bias_phase_rotates_output(bias_phase, report):
    band = "L1"
    rate = spec.CHANNEL_RATE[band]
    n = np.arange(needed_samples(band, 16, 4096))
    z = 60000 * np.exp(2j * np.pi * 12_345.0 / rate * n)
    freq = int(round(12_345.0 / rate * TWO_32))
    base, _ = slot_outputs(z, band, freq=freq, j0=16)
    rotated, _ = slot_outputs(z, band, freq=freq, phase=bias_phase, j0=16)

    # the mixer multiplies by exp(-j phi), so the output turns by minus the bias angle
    measured = np.angle(np.mean(rotated * np.conj(base)))
    expected = -2 * np.pi * bias_phase / TWO_32
    error = np.angle(np.exp(1j * (measured - expected)))
    report(f"BIAS_PHASE {bias_phase:#010x}: output turned by {np.degrees(measured):+.3f} deg, "
           f"expected {np.degrees(np.angle(np.exp(1j * expected))):+.3f} deg")
    assert abs(error) < 2 * np.pi / 1024


@pytest.mark.parametrize("delay", [1024, 4096, 10000, 16383])
def test_bias_delay_shifts_by_fraction(delay, report):
    band = "L1"
    cycles = 0.02
    n = np.arange(needed_samples(band, 16, 4096))
    z = 60000 * np.exp(2j * np.pi * cycles * n)
    base, _ = slot_outputs(z, band, j0=16)
    shifted, _ = slot_outputs(z, band, delay=delay, j0=16)

    # a delay of D / 4096 channel samples advances a tone of f cycles per sample by 2 pi f D / 4096
    measured = np.angle(np.mean(shifted * np.conj(base)))
    expected = 2 * np.pi * cycles * delay / 4096
    report(f"BIAS_DELAY {delay} ({delay / 4096:.4f} channel samples): phase step {measured:.5f} rad, "
           f"expected {expected:.5f}")
    assert abs(measured - expected) < 1e-3


def test_requantizer(report):
    rng = np.random.default_rng(4)
    y_re = np.concatenate([rng.integers(-8192, 8192, 4000), [-8192, 8191, 0, 1, -1]])
    y_im = rng.integers(-8192, 8192, y_re.size)
    for gain in range(16):
        q_re, q_im, flag = engine.requantize(y_re, y_im, gain)
        expected_re, clip_re = spec.requant(y_re, gain, 4)
        expected_im, clip_im = spec.requant(y_im, gain, 4)
        assert np.array_equal(np.asarray(q_re), expected_re) and np.array_equal(np.asarray(q_im), expected_im)
        assert bool(np.any(flag)) == (clip_re or clip_im)
    q_re, q_im, flag = engine.requantize(np.array([7 << 5, -(8 << 5)]), np.array([0, 0]), 5)
    assert not np.any(flag)
    report("requantize equals sat(rnd(y, GAIN), 4) for GAIN 0..15, flag set only on clipping")
