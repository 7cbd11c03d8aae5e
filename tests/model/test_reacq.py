# Reacquisition search

from functools import lru_cache

import numpy as np
import pytest

from model import engine, floating, params, scenario
import reference as spec

PERIOD = 2048
WHOLE_PERIOD = 1024
RESET_WINDOW = (-20_971_520, 0, 1024)
FLOAT_LIMIT_DB = 0.5

# RESULT_POSITION bits [28:24], bit 24 first
MODE = 1
FIRST_BIN = 2
LAST_BIN = 4
LOWER_EDGE = 8
UPPER_EDGE = 16

STEP_500 = 1_048_576


def hertz(value):
    return params.doppler_increment(value)


# Synthetic snapshots

@lru_cache(maxsize=None)
def code_period():
    return spec.code_samples()


def snapshot(seed, *signals, sigma=2.75):
    """4-bit snapshot of noise and code signals given as (code_phase, doppler_hz, amplitude)."""
    rng = np.random.default_rng(seed)
    t = np.arange(params.SNAPSHOT_LENGTH)
    x = rng.normal(0.0, sigma, t.size) + 1j * rng.normal(0.0, sigma, t.size)
    for code_phase, doppler_hz, amplitude in signals:
        code = code_period()[(t - code_phase) % PERIOD]
        x = x + amplitude * code * np.exp(2j * np.pi * (doppler_hz * t / params.SAMPLE_RATE_OUT + rng.random()))
    return (np.clip(np.round(x.real), -8, 7).astype(np.int64),
            np.clip(np.round(x.imag), -8, 7).astype(np.int64))


# Settings

def full_config(first, step, num_bins):
    cfg = params.Config()
    cfg.dop_first = first
    cfg.dop_step = step
    cfg.num_bins = num_bins
    return cfg


def reacq_config(num_bins, step=STEP_500):
    cfg = params.Config()
    cfg.search_mode = 1
    cfg.reacq_num_bins = num_bins
    cfg.reacq_dop_step = step
    return cfg


# Reference arithmetic

@lru_cache(maxsize=None)
def doppler_table():
    return spec.nco_tables(8191)


@lru_cache(maxsize=None)
def code_spectrum():
    return spec.code_spectrum_bitrev()


def spec_grid(samples, first, step, num_bins, cfg):
    """Final A[b, tau] over the bins first + b * step, from the spec arithmetic."""
    s_re, s_im = (np.asarray(part, dtype=np.int64) for part in samples)
    dcos, dsin = doppler_table()
    code_re, code_im = code_spectrum()
    n = np.arange(params.SNAPSHOT_LENGTH, dtype=np.int64)
    increment = (int(first) + np.arange(num_bins, dtype=np.int64) * int(step)) % (1 << 32)
    address = ((increment[:, None] * n[None, :]) % (1 << 32)) >> 22

    d_re = (s_re * dcos[address] + s_im * dsin[address]).reshape(num_bins, 3, PERIOD)
    d_im = (s_im * dcos[address] - s_re * dsin[address]).reshape(num_bins, 3, PERIOD)
    x_re, x_im, _ = spec.fft_dif_spec(d_re, d_im, cfg.sched_fwd, PERIOD)
    y_re, _ = spec.requant(x_re * code_re + x_im * code_im, spec.CODE_PRODUCT_SHIFT, 18)
    y_im, _ = spec.requant(x_im * code_re - x_re * code_im, spec.CODE_PRODUCT_SHIFT, 18)
    t_re, t_im, _ = spec.ifft_dit_spec(y_re, y_im, cfg.sched_inv, PERIOD)
    power = np.minimum(spec.rnd(t_re * t_re + t_im * t_im, cfg.pow_shift), (1 << 24) - 1)
    return power.sum(axis=1)


def window_cells(centre, half_width):
    width = min(int(half_width), WHOLE_PERIOD)
    distance = (np.arange(PERIOD) - int(centre)) % PERIOD
    return (distance <= width) | (distance >= PERIOD - width)


def spec_reacq(grid, centre, half_width):
    """Result of a reacquisition over the grid, visiting tau = 0 .. 2047 bin by bin."""
    num_bins = grid.shape[0]
    cells = np.flatnonzero(window_cells(centre, half_width))
    best = None
    for b in range(num_bins):
        for tau in cells:
            value = int(grid[b, tau])
            if best is None or value > best[0]:
                best = (value, int(tau), b)
    peak, phase, peak_bin = best

    width = min(int(half_width), WHOLE_PERIOD)
    flags = MODE
    if peak_bin == 0:
        flags |= FIRST_BIN
    if peak_bin == num_bins - 1:
        flags |= LAST_BIN
    if width < WHOLE_PERIOD and phase == (centre - width) % PERIOD:
        flags |= LOWER_EDGE
    if width < WHOLE_PERIOD and phase == (centre + width) % PERIOD:
        flags |= UPPER_EDGE
    return {"peak": peak, "phase": phase, "bin": peak_bin, "noise": int(grid.sum()), "window_flags": flags}


# Model runs

def outcome(result):
    return {"peak": int(result.peak), "phase": int(result.phase), "bin": int(result.bin),
            "noise": int(result.noise), "window_flags": int(result.window_flags)}


def text(values):
    return (f"peak {values['peak']} tau {values['phase']} bin {values['bin']} noise {values['noise']} "
            f"flags 0x{values['window_flags']:02x}")


def reacquire(samples, cfg, window, tables, keep_acc=False):
    return engine.correlate(samples[0], samples[1], cfg, window=tuple(window), keep_acc=keep_acc, tables=tables)


def check_window(samples, cfg, window, tables, report, grid=None):
    """Run one window, compare with the reference and return (result, expected, grid)."""
    first, centre, half_width = window
    if grid is None:
        grid = spec_grid(samples, first, cfg.reacq_dop_step, cfg.reacq_num_bins, cfg)
    expected = spec_reacq(grid, centre, half_width)
    result = reacquire(samples, cfg, window, tables)
    got = outcome(result)
    report(f"c {centre:4d} w {half_width:4d}: model {text(got)}")
    if got != expected:
        report(f"{'':13s} spec  {text(expected)}")
    assert got == expected
    assert result.mode == 1
    assert result.num_bins == cfg.reacq_num_bins
    assert result.position == expected["phase"] | expected["bin"] << 16 | expected["window_flags"] << 24
    return result, expected, grid


# Register reset values

def test_reset_values(report):
    cfg = params.Config()
    report(f"SEARCH_MODE {cfg.search_mode}, REACQ_NUM_BINS {cfg.reacq_num_bins}, "
           f"REACQ_DOPPLER_STEP {cfg.reacq_dop_step}, window 0 {tuple(cfg.windows[0])}")
    assert cfg.search_mode == 0
    assert cfg.reacq_num_bins == 5
    assert cfg.reacq_dop_step == STEP_500
    assert len(cfg.windows) == params.SLOTS
    assert all(tuple(window) == RESET_WINDOW for window in cfg.windows)


# Bins of a reacquisition

@pytest.mark.parametrize("first, step, num_bins", [
    (-20_971_520, STEP_500, 15),
    (hertz(2750), hertz(-250), 4),
    ((1 << 31) - 2 * STEP_500, STEP_500, 4),
])
def test_bins_match_full_search(tables, first, step, num_bins, report):
    samples = snapshot(3, (812, 0.0, 0.5))
    cfg = reacq_config(num_bins, step)
    result = reacquire(samples, cfg, (first, 0, 1024), tables, keep_acc=True)
    full = engine.correlate(*samples, full_config(first, step, num_bins), keep_acc=True, tables=tables)
    grid = spec_grid(samples, first, step, num_bins, cfg)
    report(f"F {first} step {step} N {num_bins}: accumulator {result.acc.shape}, noise {result.noise}, "
           f"full search noise {full.noise}")
    assert result.acc.shape == (num_bins, PERIOD)
    assert np.array_equal(result.acc, full.acc)
    assert np.array_equal(result.acc, grid)
    assert result.noise == full.noise == int(grid.sum())


@pytest.mark.parametrize("doppler_hz, centre", [(-10_000, 0), (-6_500, 1000), (-3_000, 2047)])
def test_whole_window_gives_full_search(tables, doppler_hz, centre, report):
    full_cfg = full_config(-20_971_520, STEP_500, 15)
    tau = (centre + 1024) % PERIOD
    samples = snapshot(4, (tau, doppler_hz, 0.5))

    full = engine.correlate(*samples, full_cfg, tables=tables)
    release = spec.spec_correlate(*samples, 15, full_cfg.dop_first, full_cfg.dop_step, full_cfg.sched_fwd,
                                  full_cfg.sched_inv, full_cfg.pow_shift)
    cfg = reacq_config(15, full_cfg.dop_step)
    result = reacquire(samples, cfg, (full_cfg.dop_first, centre, 1024), tables)
    report(f"full search: peak {full.peak} tau {full.phase} bin {full.bin} noise {full.noise} "
           f"flags 0x{full.window_flags:02x}")
    report(f"c {centre}, w 1024: peak {result.peak} tau {result.phase} bin {result.bin} noise {result.noise} "
           f"flags 0x{result.window_flags:02x}")
    assert (full.peak, full.phase, full.bin, full.noise) == (release["peak"], release["phase"], release["bin"],
                                                             release["noise"])
    assert full.mode == 0 and full.window_flags == 0
    assert (result.peak, result.phase, result.bin, result.noise) == (full.peak, full.phase, full.bin, full.noise)
    assert result.phase == tau

    expected_flags = MODE | (FIRST_BIN if full.bin == 0 else 0) | (LAST_BIN if full.bin == 14 else 0)
    assert result.window_flags == expected_flags
    assert result.pnr == pytest.approx(full.pnr, abs=1e-12)


# Windows through tau = 0

@pytest.mark.parametrize("centre, tau", [(4, 2045), (4, 9), (2044, 2), (2044, 2040)])
def test_window_wraps_through_zero(tables, centre, tau, report):
    decoy = (tau + 1024) % PERIOD
    samples = snapshot(5, (tau, -8_000.0, 0.5), (decoy, -8_000.0, 1.0))
    cfg = reacq_config(5)
    window = (hertz(-9_000), centre, 8)
    result, _, grid = check_window(samples, cfg, window, tables, report)
    report(f"decoy at tau {decoy} holds the grid's largest cell {int(grid.max())}")
    assert int(np.argmax(grid)) % PERIOD == decoy
    assert result.phase == tau
    assert result.bin == 2


def test_random_windows(tables, report):
    rng = np.random.default_rng(21)
    tau = 1990
    samples = snapshot(6, (tau, -500.0, 0.35))
    cfg = reacq_config(5)
    first = hertz(-1_000)
    grid = spec_grid(samples, first, cfg.reacq_dop_step, cfg.reacq_num_bins, cfg)

    windows = [(int(rng.integers(PERIOD)), int(width)) for width in
               list(rng.integers(0, 1100, 24)) + [0, 1, 2, 1023, 1024, 1025, 2047]]
    windows += [((tau - width) % PERIOD, width) for width in (3, 58, 100)]
    windows += [((tau + width) % PERIOD, width) for width in (3, 58, 100)]
    windows += [(2047, 40), (0, 40), (30, 60), (2040, 7)]
    edges = 0
    for centre, width in windows:
        result, expected, _ = check_window(samples, cfg, (first, centre, width), tables, report, grid)
        edges += bool(expected["window_flags"] & (LOWER_EDGE | UPPER_EDGE))
    report(f"{len(windows)} windows, {edges} with the peak on an edge")
    assert edges >= 6


# Edges of the window

@pytest.mark.parametrize("width", [1, 37, 1023])
@pytest.mark.parametrize("side", [1, -1], ids=["upper", "lower"])
def test_peak_on_window_edge(tables, side, width, report):
    tau = 1000
    samples = snapshot(7, (tau, -7_000.0, 0.5))
    centre = (tau - side * width) % PERIOD
    cfg = reacq_config(5)
    result, _, _ = check_window(samples, cfg, (hertz(-8_000), centre, width), tables, report)
    assert result.phase == tau
    assert result.bin == 2
    assert result.window_flags == MODE | (UPPER_EDGE if side > 0 else LOWER_EDGE)


def test_peak_half_period_from_centre(tables, report):
    tau = 600
    centre = (tau + 1024) % PERIOD
    samples = snapshot(8, (tau, 0.0, 0.5))
    cfg = reacq_config(5)
    first = hertz(-1_000)

    whole, _, grid = check_window(samples, cfg, (first, centre, 1024), tables, report)
    assert whole.phase == tau
    assert whole.window_flags == MODE

    # The cell at c + 1,024 is outside a window of 1,023, which then reports a neighbour on an edge
    narrow, _, _ = check_window(samples, cfg, (first, centre, 1023), tables, report, grid)
    report(f"w 1023 misses tau {tau} ({int(grid[:, tau].max())}) and reports tau {narrow.phase} ({narrow.peak})")
    assert narrow.phase != tau
    assert narrow.phase in ((centre + 1023) % PERIOD, (centre - 1023) % PERIOD)
    assert narrow.window_flags & (LOWER_EDGE | UPPER_EDGE)
    assert narrow.peak < whole.peak


@pytest.mark.parametrize("centre", [1500, 200])
def test_zero_width_window(tables, centre, report):
    samples = snapshot(9, (1500, 0.0, 0.5))
    cfg = reacq_config(5)
    result, _, grid = check_window(samples, cfg, (hertz(-1_000), centre, 0), tables, report)
    assert result.phase == centre
    assert result.peak == int(grid[:, centre].max())
    assert result.bin == int(np.argmax(grid[:, centre]))
    assert result.noise == int(grid.sum())
    assert result.window_flags & (LOWER_EDGE | UPPER_EDGE) == LOWER_EDGE | UPPER_EDGE


@pytest.mark.parametrize("width", [1025, 1500, 2047])
def test_half_width_above_1024(tables, width, report):
    tau = 300
    samples = snapshot(10, (tau, 500.0, 0.5))
    cfg = reacq_config(5)
    centre = (tau - width) % PERIOD
    first = hertz(-500)

    result, _, grid = check_window(samples, cfg, (first, centre, width), tables, report)
    whole = reacquire(samples, cfg, (first, centre, 1024), tables)
    assert outcome(result) == outcome(whole)
    assert result.phase == tau
    assert result.window_flags & (LOWER_EDGE | UPPER_EDGE) == 0


# Bin count and bin flags

@pytest.mark.parametrize("num_bins, target", [(1, 0), (15, 0), (15, 7), (15, 14)])
def test_bin_count(tables, num_bins, target, report):
    first = hertz(1_500)
    samples = snapshot(11, (1234, 1_500.0 + 500.0 * target, 0.5))
    cfg = reacq_config(num_bins)
    result, _, _ = check_window(samples, cfg, (first, 1234, 20), tables, report)

    expected_pnr = spec.pnr_db(float(result.peak), float(result.noise), num_bins)
    report(f"N {num_bins}: bin {result.bin}, PNR {result.pnr:.3f} dB, with N in the formula {expected_pnr:.3f} dB")
    assert result.bin == target
    assert result.num_bins == num_bins
    assert result.pnr == pytest.approx(expected_pnr, abs=1e-9)
    assert bool(result.window_flags & FIRST_BIN) == (target == 0)
    assert bool(result.window_flags & LAST_BIN) == (target == num_bins - 1)


# Equal cells

@pytest.mark.parametrize("centre, width", [(2045, 5), (100, 3), (0, 0), (1500, 1024), (1024, 1023)])
def test_equal_cells_zero_snapshot(tables, centre, width, report):
    samples = (np.zeros(params.SNAPSHOT_LENGTH, np.int64), np.zeros(params.SNAPSHOT_LENGTH, np.int64))
    cfg = reacq_config(3)
    result, _, _ = check_window(samples, cfg, (hertz(-500), centre, width), tables, report)
    first_cell = int(np.flatnonzero(window_cells(centre, width))[0])
    assert (result.peak, result.noise, result.bin, result.phase) == (0, 0, 0, first_cell)


def test_equal_cells_half_period_apart(tables, report):
    rng = np.random.default_rng(12)
    half = rng.normal(0.0, 2.75, (2, 1024))
    half = np.clip(np.round(half), -8, 7).astype(np.int64)
    samples = (np.tile(half[0], 6), np.tile(half[1], 6))

    # Increments in multiples of 2^22 keep every bin periodic in 1,024 samples, so tau and tau + 1,024 tie exactly
    first = 0
    step = 1 << 22
    cfg = reacq_config(3, step)
    grid = spec_grid(samples, first, step, 3, cfg)
    assert np.array_equal(grid[:, :1024], grid[:, 1024:])
    tau = int(np.argmax(grid)) % PERIOD
    report(f"largest cell {int(grid.max())} at tau {tau} and {tau + 1024}")

    result, _, _ = check_window(samples, cfg, (first, (tau + 1536) % PERIOD, 1023), tables, report, grid)
    assert result.phase == tau
    result, _, _ = check_window(samples, cfg, (first, tau + 1024, 5), tables, report, grid)
    assert result.phase == tau + 1024


def test_larger_cell_outside_window(tables, report):
    samples = snapshot(13, (300, 0.0, 1.0), (1200, 0.0, 0.5))
    cfg = reacq_config(5)
    result, _, grid = check_window(samples, cfg, (hertz(-1_000), 1200, 20), tables, report)
    report(f"grid's largest cell {int(grid.max())} at tau {int(np.argmax(grid)) % PERIOD}")
    assert int(np.argmax(grid)) % PERIOD == 300
    assert result.phase == 1200
    assert result.peak < int(grid.max())
    assert result.noise == int(grid.sum())


# First increment per slot

def test_first_increment_per_window(tables, report):
    samples = snapshot(14, (1700, 2_500.0, 0.5))
    cfg = reacq_config(5)
    for first_hz, target in ((2_000, 1), (1_000, 3), (500, 4)):
        first = hertz(first_hz)
        result, _, grid = check_window(samples, cfg, (first, 1700, 16), tables, report)
        kept = reacquire(samples, cfg, (first, 1700, 16), tables, keep_acc=True)
        report(f"F {first_hz} Hz: bin {result.bin}")
        assert result.bin == target
        assert np.array_equal(kept.acc, grid)


# Whole engine on a scenario case

@pytest.fixture(scope="module", params=[5, 15], ids=["5 bins", "15 bins"])
def reacq_short(case_path, request):
    case = scenario.load(case_path("reacq_short.json"))
    cfg = scenario.config(case)
    cfg.reacq_num_bins = request.param
    snapshots, results = engine.run_engine(case, cfg)
    return case, cfg, snapshots, results


def planted_cells(case, cfg):
    """Engine slot: (expected code phase, expected bin) of each planted signal."""
    cells = {}
    for signal in case["signals"]:
        band = params.band(signal["band"])
        slot = params.engine_slot(band, signal["slot_k"] + 7)
        first, _, _ = cfg.windows[slot]
        tau = (signal["code_phase"] + scenario.code_phase_offset(band, cfg.delay[slot])) % PERIOD
        bin_index = (hertz(signal["doppler_hz"]) - first) / cfg.reacq_dop_step
        cells[slot] = (tau, bin_index)
    return cells


def circular_distance(a, b):
    difference = (a - b) % PERIOD
    return min(difference, PERIOD - difference)


def test_engine_uses_each_slot_window(reacq_short, tables, report):
    case, cfg, snapshots, results = reacq_short
    assert cfg.search_mode == 1
    assert tuple(cfg.windows[27]) == RESET_WINDOW
    searched = [s for s in range(params.SLOTS) if cfg.enabled(s)]
    assert [s for s in range(params.SLOTS) if results[s] is not None] == searched

    firsts = set()
    for s in searched:
        window = tuple(cfg.windows[s])
        firsts.add(window[0])
        report(f"slot {s:2d} window {window}")
        expected = outcome(reacquire(snapshots[s], cfg, window, tables))
        assert outcome(results[s]) == expected
        check_window(snapshots[s], cfg, window, tables, report)
        assert results[s].mode == 1 and results[s].num_bins == cfg.reacq_num_bins
    assert len(firsts) >= 3


def test_engine_finds_planted_signals(reacq_short, report):
    case, cfg, _, results = reacq_short
    inside = 0
    for s, (tau, bin_index) in sorted(planted_cells(case, cfg).items()):
        result = results[s]
        _, centre, width = cfg.windows[s]
        in_window = circular_distance(tau, centre) <= min(width, WHOLE_PERIOD) - 1
        report(f"slot {s:2d}: tau {result.phase} bin {result.bin} PNR {result.pnr:.2f} dB, "
               f"planted tau {tau:.2f} bin {bin_index:g}{'' if in_window else ' (outside the window)'}")
        if in_window:
            inside += 1
            assert circular_distance(result.phase, tau) <= 1
            assert result.bin == bin_index
        else:
            assert circular_distance(result.phase, tau) > 2
            assert window_cells(centre, width)[result.phase]
    assert inside >= 4


def test_engine_fixed_against_float(reacq_short, report):
    case, cfg, _, results = reacq_short
    _, float_results = floating.run_engine_float(case, cfg)
    worst = 0.0
    compared = 0
    for s, (tau, _) in sorted(planted_cells(case, cfg).items()):
        _, centre, width = cfg.windows[s]
        if circular_distance(tau, centre) > min(width, WHOLE_PERIOD) - 1:
            continue
        fixed_value = results[s].pnr
        float_value = float_results[s].pnr
        assert float_results[s].num_bins == cfg.reacq_num_bins
        report(f"slot {s:2d}: fixed {fixed_value:.3f} dB, float {float_value:.3f} dB, "
               f"difference {fixed_value - float_value:+.3f} dB")
        worst = max(worst, abs(fixed_value - float_value))
        compared += 1
    assert compared >= 4
    assert worst <= FLOAT_LIMIT_DB, f"fixed and float PNR differ by {worst:.3f} dB"
