# Rounding bias in long power sums

from fractions import Fraction

import numpy as np
import pytest

from model import fixedpoint

TERMS = 1 << 22


def summed_error(rounded, values, shift):
    """sum(rounded) - sum(values) / 2^shift, exactly."""
    total_rounded = int(np.sum(np.asarray(rounded, dtype=np.int64)))
    total_values = int(np.sum(values))
    return Fraction(total_rounded * (1 << shift) - total_values, 1 << shift)


def error_variance(shift):
    return (4 ** shift + 2) / (12 * 4 ** shift)


# Powers with uniform low bits: ties fall on 1 in 2^s terms and each adds +1/2
# when rounded away from zero, so the sum of K terms gains K / 2^(s+1)
@pytest.mark.parametrize("shift", [4, 8])
def test_tie_bias_on_uniform_powers(shift, report):
    rng = np.random.default_rng(shift)
    noise = rng.standard_normal(TERMS) + 1j * rng.standard_normal(TERMS)
    powers = np.floor(np.abs(noise) ** 2 * (1 << 20)).astype(np.int64)
    sigma = np.sqrt(TERMS * error_variance(shift))
    expected = TERMS / 2 ** (shift + 1)

    away = float(summed_error(fixedpoint.rnd_away(powers, shift), powers, shift))
    even = float(summed_error(fixedpoint.rnd(powers, shift), powers, shift))
    report(f"s = {shift}, {TERMS} terms: ties away {away:+.0f} LSB (expected {expected:+.0f}), "
           f"ties to even {even:+.0f} LSB, one sigma {sigma:.0f}")
    assert expected > 10 * sigma, "too few terms for a decisive test"
    assert abs(away - expected) < 5 * sigma
    assert abs(even) < 5 * sigma


def predicted_mean_error(shift, even):
    """Mean rounding error of x^2 + y^2 over x, y uniform modulo 2^(s+1), exactly."""
    modulus = 1 << (shift + 1)
    residues = np.arange(modulus)
    squares = (residues ** 2) % modulus
    values = (squares[:, None] + squares[None, :]) % modulus
    counts = np.bincount(values.ravel(), minlength=modulus)

    step = 1 << shift
    half = step >> 1
    total = Fraction(0)
    for value, count in enumerate(counts):
        if count == 0:
            continue
        remainder = value % step
        odd_quotient = (value >> shift) & 1
        if remainder < half:
            error = Fraction(-remainder, step)
        elif remainder > half:
            error = Fraction(step - remainder, step)
        elif even:
            error = Fraction(1, 2) if odd_quotient else Fraction(-1, 2)
        else:
            error = Fraction(1, 2)
        total += count * error
    return total / modulus ** 2


# Integer powers y_re^2 + y_im^2 have no residue 3 mod 4 and every tie has an even
# quotient, so their rounding error has a small mean under either rule
@pytest.mark.parametrize("shift", [8])
def test_bias_on_integer_powers(shift, report):
    rng = np.random.default_rng(100 + shift)
    y_re = np.round(rng.standard_normal(TERMS) * 3000).astype(np.int64)
    y_im = np.round(rng.standard_normal(TERMS) * 3000).astype(np.int64)
    powers = y_re ** 2 + y_im ** 2
    sigma = np.sqrt(TERMS * error_variance(shift))

    results = {}
    for name, function, even in (("ties to even", fixedpoint.rnd, True), ("ties away", fixedpoint.rnd_away, False)):
        measured = float(summed_error(function(powers, shift), powers, shift))
        expected = float(predicted_mean_error(shift, even)) * TERMS
        results[name] = (measured, expected)
        report(f"s = {shift}, {TERMS} integer powers, {name}: {measured:+.0f} LSB, predicted {expected:+.0f}, "
               f"one sigma {sigma:.0f}")
        assert abs(measured - expected) < 5 * sigma
    assert results["ties away"][1] - results["ties to even"][1] > 5 * sigma
