# Fixed-point primitives

import numpy as np
import pytest

from model import fixedpoint
import reference as spec


def elementwise(flag, shape):
    flag = np.asarray(flag, dtype=bool)
    return np.broadcast_to(flag, shape) if flag.ndim else flag


def test_rnd_exhaustive_small(report):
    values = np.arange(-4096, 4096, dtype=np.int64)
    for shift in range(0, 13):
        expected = np.array([spec.exact_rnd(x, shift) for x in values])
        got = np.asarray(fixedpoint.rnd(values, shift))
        bad = np.flatnonzero(got != expected)
        assert bad.size == 0, f"rnd(x, {shift}) wrong at x = {values[bad[:5]]}: {got[bad[:5]]} != {expected[bad[:5]]}"
        assert np.array_equal(spec.rnd(values, shift), expected)
    report("rnd matches exact ties-to-even rounding for x in [-4096, 4095], s = 0..12")


def test_rnd_random_large(report):
    rng = np.random.default_rng(11)
    values = rng.integers(-(1 << 61), 1 << 61, 4000, dtype=np.int64)
    shifts = rng.integers(0, 41, 4000)
    for x, shift in zip(values, shifts):
        expected = spec.exact_rnd(x, int(shift))
        assert int(fixedpoint.rnd(int(x), int(shift))) == expected, f"rnd({x}, {shift})"
        assert int(np.asarray(fixedpoint.rnd(np.array([x]), int(shift)))[0]) == expected

    # exact ties of both parities and signs at large shifts
    for shift in (17, 30, 40):
        for quotient in (-5, -4, -1, 0, 3, 4, 123456):
            x = (quotient << shift) + (1 << (shift - 1))
            assert int(fixedpoint.rnd(x, shift)) == spec.exact_rnd(x, shift), f"tie rnd({x}, {shift})"
    report("rnd matches exact rounding on 4,000 random values up to 2^61, s up to 40, and on large ties")


def test_rnd_away_differs_only_on_ties(report):
    values = np.arange(-4096, 4096, dtype=np.int64)
    for shift in range(0, 13):
        away = np.asarray(fixedpoint.rnd_away(values, shift))
        even = np.asarray(fixedpoint.rnd(values, shift))
        expected = np.array([spec.exact_rnd_away(x, shift) for x in values])
        assert np.array_equal(away, expected), f"rnd_away wrong at s = {shift}"

        if shift == 0:
            assert np.array_equal(away, values)
            continue
        tie = (values & ((1 << shift) - 1)) == (1 << (shift - 1))
        differs = away != even
        assert not np.any(differs & ~tie), f"rnd_away differs off a tie at s = {shift}"

        # on a tie the two differ exactly when the even neighbour lies towards zero
        lower = values >> shift
        even_towards_zero = np.where(values > 0, lower % 2 == 0, lower % 2 == 1)
        assert np.array_equal(differs[tie], even_towards_zero[tie]), f"tie handling at s = {shift}"
    report("rnd_away rounds ties away from zero and differs from rnd only on ties whose even neighbour is towards zero")


@pytest.mark.parametrize("bits", [4, 14, 18, 24, 26])
def test_sat_limits(bits, report):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    values = np.array([low - 1000, low - 1, low, low + 1, -1, 0, 1, high - 1, high, high + 1, high + 1000])
    clipped = (values < low) | (values > high)
    result, flag = fixedpoint.sat(values, bits)
    assert np.array_equal(np.asarray(result), np.clip(values, low, high))
    assert np.array_equal(elementwise(flag, values.shape), clipped)

    for x in values:
        value, flag = fixedpoint.sat(int(x), bits)
        assert int(value) == min(max(int(x), low), high)
        assert bool(flag) == (x < low or x > high), f"sat flag for {x}, s{bits}"
    report(f"sat clips to [{low}, {high}] and flags exactly the clipped values")


@pytest.mark.parametrize("bits", [4, 24])
def test_usat_limits(bits, report):
    high = (1 << bits) - 1
    values = np.array([-(1 << 30), -1, 0, 1, high - 1, high, high + 1, 1 << 34])
    clipped = (values < 0) | (values > high)
    result, flag = fixedpoint.usat(values, bits)
    assert np.array_equal(np.asarray(result), np.clip(values, 0, high))
    assert np.array_equal(elementwise(flag, values.shape), clipped)

    for x in values:
        value, flag = fixedpoint.usat(int(x), bits)
        assert int(value) == min(max(int(x), 0), high)
        assert bool(flag) == (x < 0 or x > high)
    report(f"usat clips to [0, {high}] and flags exactly the clipped values")


@pytest.mark.parametrize("bits", [6, 11])
def test_bitrev(bits, report):
    index = np.arange(1 << bits)
    expected = np.array([int(format(i, f"0{bits}b")[::-1], 2) for i in index])
    got = np.array([int(fixedpoint.bitrev(int(i), bits)) for i in index])
    assert np.array_equal(got, expected)
    assert np.array_equal(np.array([int(fixedpoint.bitrev(int(i), bits)) for i in got]), index)
    report(f"bitrev over all {1 << bits} indices of {bits} bits, and its own inverse")
