# Strong satellite against the other slots of its band

import pytest

from model import leakage

# Figures of the specification, Neighbour leakage, by band and slot distance from the strong slot:
# largest PNR drop, noise floor rise, second peak over the floor and below the strong peak (dB)
FIGURES = {
    "L1": {
        "pnr_drop": {1: 4.9, 2: 2.9, 3: 1.9, 4: 1.1, "far": 1.0},
        "floor_rise": {1: (3.5, 5.0), 2: (1.5, 1.8), 3: (0.9, 1.2), 4: (0.6, 0.9)},
        "second_over_floor": (8.1, 10.5),
        "second_below_strong": (27.8, 31.5),
    },
    "L2": {
        "pnr_drop": {1: 5.7, 2: 4.5, 3: 2.8, 4: 1.6, "far": 1.1},
        "floor_rise": {1: (7.4, 7.6), 2: (2.9, 3.2), 3: (1.8, 2.1), 4: (1.1, 1.3)},
        "second_over_floor": (8.4, 10.1),
        "second_below_strong": (25.2, 26.9),
    },
}
TOLERANCE_DB = 1.0

# Largest cell near the strong code phase, over the noise floor, in slots two or more away
NO_PEAK_DB = 5.9
PHASE_LIMIT = 8


def check(band, strong_k, seed, report):
    figures = leakage.measure(band, strong_k, seed)
    expected = FIGURES[band]
    strong = figures["strong"]
    report(f"{band} strong slot k {strong_k:+d}, seed {seed}: peak phase {strong['phase']} bin {strong['bin']}, "
           f"GAIN {strong['gain']}, CLIP_COUNT {strong['clip_count']}")
    failures = []
    for i, row in figures["slots"].items():
        distance = abs(row["distance"])
        report(f"  k {i - 7:+d} (distance {row['distance']:+d}): PNR {row['pnr_change']:+.2f} dB, floor "
               f"{row['floor_rise']:+.2f} dB, near-strong cell {row['second_over_floor']:+.2f} dB over the floor, "
               f"{row['second_below_strong']:.1f} dB below the strong peak, at {row['phase_offset']:+d} samples, "
               f"bin {row['bin_offset']:+d}")
        drop_limit = expected["pnr_drop"].get(distance, expected["pnr_drop"]["far"]) + TOLERANCE_DB
        if -row["pnr_change"] > drop_limit:
            failures.append(f"k {i - 7:+d} PNR drop {-row['pnr_change']:.2f} dB over {drop_limit:.1f}")
        if distance in expected["floor_rise"]:
            low, high = expected["floor_rise"][distance]
            if not low - TOLERANCE_DB <= row["floor_rise"] <= high + TOLERANCE_DB:
                failures.append(f"k {i - 7:+d} floor rise {row['floor_rise']:.2f} dB outside {low} to {high}")
        if distance == 1:
            for name in ("second_over_floor", "second_below_strong"):
                low, high = expected[name]
                if not low - TOLERANCE_DB <= row[name] <= high + TOLERANCE_DB:
                    failures.append(f"k {i - 7:+d} {name} {row[name]:.2f} dB outside {low} to {high}")
            if row["bin_offset"] != 0 or abs(row["phase_offset"]) > PHASE_LIMIT:
                failures.append(f"k {i - 7:+d} second peak at {row['phase_offset']:+d} samples, bin "
                                f"{row['bin_offset']:+d}")
        elif row["second_over_floor"] > NO_PEAK_DB + TOLERANCE_DB:
            failures.append(f"k {i - 7:+d} shows a second peak {row['second_over_floor']:.2f} dB over its floor")
    assert not failures, "; ".join(failures)


def test_leakage_l1(report):
    check("L1", 0, 1, report)


@pytest.mark.full
@pytest.mark.parametrize("seed", [1, 2, 3, 4])
@pytest.mark.parametrize("band,strong_k", [("L1", 0), ("L1", -7), ("L2", 0)])
def test_leakage_every_seed(band, strong_k, seed, report):
    check(band, strong_k, seed, report)
