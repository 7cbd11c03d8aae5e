# Clip counts and per-stage overflow flags under host-written schedules

import numpy as np
import pytest

from model import engine, flags, gain, params, scenario
import reference as spec

# Schedules that set one stage's flag on ci_short, as listed in model/README.rst
SINGLE_STAGE = {
    "chan_l1": ({"sched_chan_l1": 0x000}, 2, 0x0000308),
    "chan_l2": ({"sched_chan_l2": 0x000}, 2, 0x0000C80),
    "fwd": ({"sched_fwd": 0xAA8}, 0, 0x0001000),
    "inv": ({"sched_inv": 0x000, "pow_shift": 12}, 5, 0x1000000),
}

# Noise record for the long channel check, in epochs
LONG_EPOCHS = 20


@pytest.fixture(scope="module")
def ci_short(case_path):
    case = scenario.load(case_path("ci_short.json"))
    streams = scenario.generate(case)
    return case, streams, flags.run_case(case, {}, streams)


def test_clip_count_matches_requantizer(ci_short, report):
    case, streams, run = ci_short
    cfg = scenario.config(case)
    checked = 0
    for band in params.BANDS:
        R = case["restart_epoch"][band.name]
        j0, _, samples = engine.snapshot_range(band, R, case["capture_epoch"])
        x_re, x_im = streams[band.name]
        start = R * band.samples_per_epoch
        Y_re, Y_im, _ = engine.channelize(x_re[start:start + samples], x_im[start:start + samples], band,
                                         cfg.sched_chan(band))
        for i in range(params.SLOTS_PER_BAND):
            s = params.engine_slot(band, i)
            count = run["clip_count"].get(s)
            if not cfg.enabled(s):
                assert count is None
                continue
            column = cfg.bin_map[s]
            y_re, y_im, _ = engine.slot_process(Y_re[:, column], Y_im[:, column], band, cfg.freq[s], cfg.phase[s],
                                                cfg.delay[s], j0, params.SNAPSHOT_LENGTH)
            expected = 0
            for part in (y_re, y_im):
                rounded = spec.rnd(part, cfg.gains[s])
                expected += int(np.count_nonzero((rounded < -8) | (rounded > 7)))
            requant_bit = (run["requant"] >> s) & 1
            report(f"slot {s:2d}: CLIP_COUNT {count}, recount {expected}, requantizer flag {requant_bit}")
            assert count == expected
            assert 0 <= count <= 2 * params.SNAPSHOT_LENGTH
            assert requant_bit == int(count > 0)
            assert (run["result_flags"][s] >> params.RESULT_FLAG_REQUANT) & 1 == int(count > 0)
            checked += 1
    assert checked == bin(cfg.slot_mask).count("1")


def test_clip_count_saturates_every_part(report):
    y = np.full(params.SNAPSHOT_LENGTH, 8191, dtype=np.int64)
    _, _, count = engine.requantize(y, -y, 0, count=True)
    report(f"full-scale input at GAIN 0 gives CLIP_COUNT {count}")
    assert count == 2 * params.SNAPSHOT_LENGTH
    _, _, count = engine.requantize(y, -y, 11, count=True)
    assert count == 0


@pytest.mark.parametrize("name", list(SINGLE_STAGE))
def test_single_stage_schedule(ci_short, name, report):
    case, streams, default = ci_short
    overrides, stage, word = SINGLE_STAGE[name]
    run = flags.run_case(case, overrides, streams)
    vector = flags.stage_vector(run["overflow"], name)
    report(f"{name} {overrides}: OVERFLOW 0x{run['overflow']:07x} ({', '.join(flags.overflow_names(run['overflow']))}), "
           f"stages {vector}")
    assert run["overflow"] == word
    assert sum(vector) == 1 and vector[stage] == 1
    assert run["overflow"] & 0x11 == 0
    assert default["overflow"] == 0, "ci_short raises a flag under the default schedules"
    for other in flags.FFTS:
        if other != name:
            assert sum(flags.stage_vector(run["overflow"], other)) == 0


@pytest.mark.parametrize("band", params.BANDS, ids=lambda b: b.name)
def test_channel_schedule_holds_on_long_noise(band, report):
    x_re, x_im = gain.band_stream(band, 12.0, LONG_EPOCHS, 77)
    _, _, result = engine.channelize(x_re, x_im, band, 0x000)
    blocks = result["fft_blocks"].sum(axis=0)
    report(f"{band.name} SCHED_CHAN 0x000 over {LONG_EPOCHS} ms of noise: blocks flagged per stage {blocks.tolist()}")
    assert blocks[0] == 0 and blocks[1] == 0 and blocks[2] > 0


@pytest.mark.full
def test_find_schedules_agrees_with_table(case_path, report):
    chosen = flags.find_schedules(case_path("ci_short.json"))
    for name, (overrides, stage, word) in SINGLE_STAGE.items():
        found, vector, _, run = chosen[name]
        report(f"{name}: found {found}, stage {vector.index(1)}, OVERFLOW 0x{run['overflow']:07x}")
        assert found == overrides and vector.index(1) == stage and run["overflow"] == word
