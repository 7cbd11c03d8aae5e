# Requantizer gain rule on CLIP_COUNT

import numpy as np
import pytest

from model import engine, gain, params

# Figures of the specification, Requantizer
WINDOW = (1, 1500)
MAX_CAPTURES = 13
LOSS_LIMIT_DB = 0.2
CAPTURES = 16

# Levels of the 17-level grid from 3 to 48 LSB that CI runs, by index: the lowest level, which takes
# the most captures, and one whose lower gain sits at the window's top edge
QUICK = [("L1", 0), ("L2", 3)]


def test_rule_steps(report):
    assert (gain.CLIP_LOW, gain.CLIP_HIGH) == WINDOW
    cases = [(5, 0, 4), (5, 1, 5), (5, 1500, 5), (5, 1501, 6), (0, 0, 0), (15, 12288, 15), (15, 0, 14), (0, 9000, 1)]
    for start, count, expected in cases:
        assert gain.next_gain(start, count) == expected, (start, count)
    assert gain.next_gain(8, 0, lowest=8) == 8
    report(f"window {WINDOW[0]} to {WINDOW[1]}: lower GAIN on 0, raise above {WINDOW[1]}, bounded to 0..15")


def test_rule_settles_on_strong_signal(report):
    # Counts of the strong L2 slot of the leakage case: a constant-envelope signal clips at GAIN 7 and never at 8
    counts = np.zeros((12, 16), np.int64)
    counts[:, :8] = [12288, 12288, 12288, 12000, 11000, 7015, 4636, 1694]
    gains, landed = gain.follow_rule(counts, 5)
    report(f"strong slot from GAIN 5: {gains}")
    assert gains[3:] == [8] * 9 and landed is None


def test_clip_counts_track_requantizer():
    rng = np.random.default_rng(3)
    y = np.round(rng.normal(0.0, 90.0, (2, params.SNAPSHOT_LENGTH))).astype(np.int64)
    counts = gain.clip_counts(y[0], y[1])
    for g in (3, 5, 8):
        assert counts[g] == engine.requantize(y[0], y[1], g, count=True)[2]
    assert counts[0] > counts[5] > counts[8] == 0


def check(band, index, all_gains, report):
    level = gain.levels(17)[index]
    summary = gain.check_level(params.band(band), level, CAPTURES, index, all_gains)
    report(f"{band} {level:5.2f} LSB: in the window within {summary['landed']} captures, at most "
           f"{summary['changes']} change after, GAIN {summary['used']} used, best GAIN {summary['best']}, "
           f"PNR {', '.join(f'{v:.3f}' for v in summary['losses'])} dB below the best")
    assert summary["landed"] <= MAX_CAPTURES
    assert summary["ok"], "a slot oscillated or moved by more than one step after landing"
    assert summary["loss"] <= LOSS_LIMIT_DB


@pytest.mark.parametrize("band,index", QUICK)
def test_rule_settles(band, index, report):
    check(band, index, False, report)


@pytest.mark.full
@pytest.mark.parametrize("band", ["L1", "L2"])
@pytest.mark.parametrize("index", range(17))
def test_rule_settles_every_level(band, index, report):
    check(band, index, True, report)


@pytest.mark.full
@pytest.mark.parametrize("band", ["L1", "L2"])
def test_loss_against_clip_count(band, report):
    rows = gain.loss_table(params.band(band))
    for sigma, mean, low, high, loss, error in rows:
        report(f"{band} sigma_q {sigma:5.2f}: CLIP_COUNT {mean:7.1f} ({int(low)} to {int(high)}), "
               f"loss {loss:.3f} +- {error:.3f} dB")
    inside = [loss for sigma, mean, low, high, loss, error in rows if low >= WINDOW[0] and high <= WINDOW[1]]
    assert inside and max(inside) <= 0.05
    assert max(loss for sigma, mean, low, high, loss, error in rows if low > 3000) >= 0.25
