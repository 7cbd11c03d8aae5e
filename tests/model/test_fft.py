# FFTs against numpy and the stage arithmetic

import numpy as np
import pytest

from model import fft
import reference as spec

FULL_SCALE = 131071


def natural_from_bitrev(values, n):
    order = spec.bitrev(np.arange(n), int(np.log2(n)))
    natural = np.empty_like(values)
    natural[..., order] = values
    return natural


def bitrev_from_natural(values, n):
    order = spec.bitrev(np.arange(n), int(np.log2(n)))
    return values[..., order]


def stage_flags(ovf):
    return [bool(flag) for flag in np.asarray(ovf, dtype=bool).reshape(-1, np.shape(ovf)[-1]).any(axis=0)]


def random_complex(rng, shape, amplitude):
    return (rng.integers(-amplitude, amplitude + 1, shape) + 1j * rng.integers(-amplitude, amplitude + 1, shape))


def pack(shifts):
    return sum(shift << (2 * stage) for stage, shift in enumerate(shifts))


@pytest.mark.parametrize("n", [64, 2048])
def test_float_forward_matches_numpy(n, report):
    rng = np.random.default_rng(n)
    x = rng.standard_normal((4, n)) + 1j * rng.standard_normal((4, n))
    got = natural_from_bitrev(np.asarray(fft.fft_dif_float(x, n=n)), n)
    expected = np.fft.fft(x, axis=-1)
    error = np.max(np.abs(got - expected)) / np.max(np.abs(expected))
    report(f"fft_dif_float N = {n} against numpy.fft.fft after bit reversal: relative error {error:.1e}")
    assert error < 1e-12


def test_float_inverse_matches_numpy(report):
    n = 2048
    rng = np.random.default_rng(7)
    spectrum = rng.standard_normal((4, n)) + 1j * rng.standard_normal((4, n))
    got = np.asarray(fft.ifft_dit_float(bitrev_from_natural(spectrum, n), n=n))
    expected = n * np.fft.ifft(spectrum, axis=-1)
    error = np.max(np.abs(got - expected)) / np.max(np.abs(expected))
    report(f"ifft_dit_float N = {n} against N * numpy.fft.ifft of the bit-reversed input: relative error {error:.1e}")
    assert error < 1e-12


FORWARD_CASES = [
    (64, pack([1, 1, 1]), 16384),
    (64, 26, 16384),
    (64, pack([2, 0, 2]), 8192),
    (2048, pack([1] * 6), 16384),
    (2048, 1706, 65536),
    (2048, pack([2, 2, 0, 1, 1, 0]), 16384),
]


@pytest.mark.parametrize("n, sched, amplitude", FORWARD_CASES)
def test_fixed_forward_error_bound(n, sched, amplitude, report):
    rng = np.random.default_rng(sched + n)
    frames = 16
    x = random_complex(rng, (frames, n), min(amplitude, FULL_SCALE))
    stages = len(spec.FORWARD_SPANS[n])
    shift = spec.total_shift(sched, stages)
    re, im, ovf = fft.fft_dif_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), sched, n)

    got = natural_from_bitrev(np.asarray(re) + 1j * np.asarray(im), n)
    expected = np.fft.fft(x, axis=-1) / 2.0 ** shift
    error = got - expected
    parts = np.concatenate([error.real.ravel(), error.imag.ravel()])
    sigma = np.sqrt(spec.fft_rounding_variance(n, sched, np.mean(np.abs(x) ** 2)))
    rms = np.sqrt(np.mean(parts ** 2))
    report(f"N = {n}, sched {sched:#x} (total shift {shift}): rms error {rms:.3f} LSB, predicted {sigma:.3f}, "
           f"max {np.max(np.abs(parts)):.2f} against 6 sigma {6 * sigma:.2f}")
    assert stage_flags(ovf) == [False] * stages
    assert 0.7 * sigma <= rms <= 1.3 * sigma
    assert np.max(np.abs(parts)) <= 6 * sigma


@pytest.mark.parametrize("sched", [341, pack([1] * 6), pack([0, 1, 1, 1, 1, 2])])
def test_fixed_inverse_error_bound(sched, report):
    n = 2048
    rng = np.random.default_rng(sched)
    spectrum = random_complex(rng, (16, n), 8000)
    shift = spec.total_shift(sched, 6)
    source = bitrev_from_natural(spectrum, n)
    re, im, ovf = fft.ifft_dit_fixed(source.real.astype(np.int64), source.imag.astype(np.int64), sched, n)

    expected = n * np.fft.ifft(spectrum, axis=-1) / 2.0 ** shift
    error = np.asarray(re) + 1j * np.asarray(im) - expected
    parts = np.concatenate([error.real.ravel(), error.imag.ravel()])
    sigma = np.sqrt(spec.fft_rounding_variance(n, sched, np.mean(np.abs(spectrum) ** 2), inverse=True))
    rms = np.sqrt(np.mean(parts ** 2))
    report(f"inverse sched {sched:#x} (total shift {shift}): rms error {rms:.3f} LSB, predicted {sigma:.3f}, "
           f"max {np.max(np.abs(parts)):.2f}")
    assert stage_flags(ovf) == [False] * 6
    assert 0.7 * sigma <= rms <= 1.3 * sigma
    assert np.max(np.abs(parts)) <= 6 * sigma


@pytest.mark.parametrize("n, sched", [(64, 26), (64, pack([2, 0, 3])), (2048, 1706), (2048, pack([3, 0, 1, 2, 2, 0]))])
def test_fixed_forward_bit_exact(n, sched, report):
    rng = np.random.default_rng(n + 3)
    x = random_complex(rng, (8, n), 40000)
    re, im, ovf = fft.fft_dif_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), sched, n)
    ref_re, ref_im, ref_flags = spec.fft_dif_spec(x.real, x.imag, sched, n)
    mismatches = np.count_nonzero((np.asarray(re) != ref_re) | (np.asarray(im) != ref_im))
    report(f"N = {n}, sched {sched:#x}: {mismatches} of {x.size} outputs differ from the stage arithmetic, "
           f"flags {stage_flags(ovf)} against {ref_flags}")
    assert mismatches == 0
    assert stage_flags(ovf) == ref_flags


@pytest.mark.parametrize("sched", [341, pack([2, 1, 0, 3, 1, 1])])
def test_fixed_inverse_bit_exact(sched, report):
    n = 2048
    rng = np.random.default_rng(sched + 1)
    y = random_complex(rng, (8, n), 30000)
    re, im, ovf = fft.ifft_dit_fixed(y.real.astype(np.int64), y.imag.astype(np.int64), sched, n)
    ref_re, ref_im, ref_flags = spec.ifft_dit_spec(y.real, y.imag, sched, n)
    mismatches = np.count_nonzero((np.asarray(re) != ref_re) | (np.asarray(im) != ref_im))
    report(f"inverse sched {sched:#x}: {mismatches} of {y.size} outputs differ, flags {stage_flags(ovf)} against {ref_flags}")
    assert mismatches == 0
    assert stage_flags(ovf) == ref_flags


def test_shift_three_acts_as_two(report):
    rng = np.random.default_rng(33)
    x = random_complex(rng, (2, 2048), 50000)
    with_two = fft.fft_dif_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), pack([2, 2, 2, 2, 2, 1]), 2048)
    with_three = fft.fft_dif_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), pack([3, 2, 3, 2, 3, 1]), 2048)
    assert np.array_equal(with_two[0], with_three[0]) and np.array_equal(with_two[1], with_three[1])
    report("a stage shift field of 3 gives the same output as 2")


# A full-scale DC frame with shift 2 in stage 0 and 0 in stage 1 grows by 4 in stage 1 only
@pytest.mark.parametrize("n, shifts", [(64, [2, 0, 2]), (2048, [2, 0, 2, 2, 2, 2])])
def test_forward_overflow_names_stage(n, shifts, report):
    x = np.full(n, FULL_SCALE, dtype=np.int64)
    re, im, ovf = fft.fft_dif_fixed(x, np.zeros(n, dtype=np.int64), pack(shifts), n)
    expected = [stage == 1 for stage in range(len(shifts))]
    report(f"N = {n} full-scale DC with shifts {shifts}: flags {stage_flags(ovf)}, expected stage 1 only")
    assert stage_flags(ovf) == expected
    assert np.max(np.asarray(re)) <= FULL_SCALE


def test_inverse_overflow_names_stage(report):
    n = 2048
    shifts = [1, 0, 2, 2, 2, 2]
    y = np.full(n, FULL_SCALE, dtype=np.int64)
    re, im, ovf = fft.ifft_dit_fixed(y, np.zeros(n, dtype=np.int64), pack(shifts), n)
    expected = [stage == 1 for stage in range(6)]
    report(f"inverse full-scale flat spectrum with shifts {shifts}: flags {stage_flags(ovf)}, expected stage 1 only")
    assert stage_flags(ovf) == expected


@pytest.mark.parametrize("n, amplitude", [(64, 1000), (2048, 40)])
def test_safe_input_sets_no_flag(n, amplitude, report):
    rng = np.random.default_rng(5)
    x = random_complex(rng, (8, n), amplitude)
    x[0] = amplitude + 1j * amplitude
    x[1] = amplitude * np.exp(2j * np.pi * 5 * np.arange(n) / n).round()
    _, _, ovf = fft.fft_dif_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), 0, n)
    report(f"N = {n}, no shifts, parts within +-{amplitude}: flags {stage_flags(ovf)}")
    assert not any(stage_flags(ovf))
    if n == 2048:
        _, _, ovf = fft.ifft_dit_fixed(x.real.astype(np.int64), x.imag.astype(np.int64), 0, n)
        assert not any(stage_flags(ovf))
