"""Floating-point model of the same algorithm, for measuring fixed-point loss."""

import numpy as np

from model import engine
from model import fft
from model import gen_tables
from model import params
from model import tables as tables_module


def channelize_float(x_re, x_im, band, sched=None, tables=None):
    """Channelizer output in natural bin order, complex, at the fixed model's scale."""
    tables = tables or tables_module.load()
    band = params.band(band)
    if sched is None:
        sched = params.Config().sched_chan(band)
    v_re, v_im = engine.polyphase_fir(x_re, x_im, tables)
    u = (v_re + 1j * v_im) * 2.0 ** -params.CHAN_FIR_SHIFT
    out = fft.fft_dif_float(u, sched=sched, n=params.BRANCHES)
    return out[:, fft.bitrev_order(params.BRANCHES)]


def slot_process_float(z_re, z_im, band, freq, phase, delay, j0, count):
    """Slot outputs with an exact NCO and an unrounded Farrow interpolator."""
    n0, mu = engine.resampler_positions(band, delay, j0, count)
    n_first = int(n0.min()) - 1
    n_last = int(n0.max()) + 2
    z = np.asarray(z_re, dtype=np.float64) + 1j * np.asarray(z_im, dtype=np.float64)
    if n_last >= len(z):
        raise ValueError("slot needs channel sample {}, only {} given".format(n_last, len(z)))

    n = np.arange(n_first, n_last + 1)
    valid = n >= 0
    source = np.where(valid, n, 0)
    phi = engine.nco_phase(freq, phase, source)
    scale = 131071.0 * 2.0 ** -params.SLOT_MIX_SHIFT
    w = np.where(valid, z[source] * np.exp(-2j * np.pi * phi / 2.0 ** 32) * scale, 0.0)

    base = n0 - n_first
    x_m1, x_0, x_1, x_2 = w[base - 1], w[base], w[base + 1], w[base + 2]
    fraction = mu / 2.0 ** params.FARROW_FRACTION_BITS
    c1 = x_1 - x_m1
    c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    return x_0 + 0.5 * fraction * (c1 + fraction * (c2 + fraction * c3))


def band_snapshots_float(x_re, x_im, band, R, E, cfg=None, slots=None, tables=None):
    """Unquantized snapshots scaled by 2^-gain, {engine slot i: complex array}."""
    cfg = cfg or params.Config()
    band = params.band(band)
    slots = range(params.SLOTS_PER_BAND) if slots is None else slots
    j0, _, samples = engine.snapshot_range(band, R, E, max(cfg.delay))
    if len(x_re) < samples:
        raise ValueError("{} capture at E = {} needs {} band samples".format(band.name, E, samples))
    Y = channelize_float(x_re[:samples], x_im[:samples], band, cfg.sched_chan(band), tables)

    snapshots = {}
    for i in slots:
        s = params.engine_slot(band, i)
        column = Y[:, cfg.bin_map[s]]
        y = slot_process_float(column.real, column.imag, band, cfg.freq[s], cfg.phase[s], cfg.delay[s], j0,
                               params.SNAPSHOT_LENGTH)
        snapshots[i] = y * 2.0 ** -cfg.gains[s]
    return snapshots


def code_spectrum_float():
    """Unrounded code spectrum at the ROM's scale, bit-reversed order."""
    return gen_tables.code_spectrum_exact()[fft.bitrev_order(params.PERIOD)]


def correlate_float(snapshot, cfg=None, keep_acc=False, window=None):
    """Search one complex snapshot; returns an engine.Result with float values.

    A window (first, centre, half_width) makes it a reacquisition of that
    slot, as in engine.correlate.
    """
    cfg = cfg or params.Config()
    s = np.asarray(snapshot, dtype=np.complex128)
    num_bins = engine.search_bins(cfg, window)[0]
    theta = engine.doppler_phases(cfg, window)
    d = s[None, :] * np.exp(-2j * np.pi * theta / 2.0 ** 32) * 8191.0
    d = d.reshape(num_bins, 3, params.PERIOD)

    X = fft.fft_dif_float(d, sched=cfg.sched_fwd, n=params.PERIOD)
    Y = X * np.conj(code_spectrum_float()) * 2.0 ** -params.CODE_PRODUCT_SHIFT
    y = fft.ifft_dit_float(Y, sched=cfg.sched_inv, n=params.PERIOD)
    P = (y.real ** 2 + y.imag ** 2) * 2.0 ** -cfg.pow_shift
    A = P.sum(axis=1)

    peak_bin, peak_phase = engine.window_peak(A, window)
    return engine.Result(peak=float(A[peak_bin, peak_phase]), phase=int(peak_phase), bin=int(peak_bin),
                         noise=float(A.sum()), flags=0, num_bins=num_bins, acc=A if keep_acc else None,
                         mode=params.SEARCH_FULL if window is None else params.SEARCH_REACQUISITION,
                         window_flags=engine.window_flags(peak_phase, peak_bin, num_bins, window),
                         window=None if window is None else params.Window(*(int(value) for value in window)))


def run_engine_float(case_or_streams, cfg=None):
    """Float counterpart of engine.run_engine; snapshots are complex arrays."""
    from model import scenario

    if isinstance(case_or_streams, dict) and "L1" in case_or_streams and "signals" not in case_or_streams:
        streams = case_or_streams
        restart = streams["restart_epoch"]
        capture = streams["capture_epoch"]
        cfg = cfg or params.Config()
    else:
        case = scenario.load(case_or_streams)
        streams = scenario.generate(case)
        restart = case["restart_epoch"]
        capture = case["capture_epoch"]
        cfg = cfg or scenario.config(case)
    if not isinstance(restart, dict):
        restart = {"L1": restart, "L2": restart}

    snapshots = [None] * params.SLOTS
    results = [None] * params.SLOTS
    for band in params.BANDS:
        slots = [i for i in range(params.SLOTS_PER_BAND) if cfg.enabled(params.engine_slot(band, i))]
        if not slots:
            continue
        R = restart[band.name]
        x_re, x_im = streams[band.name]
        start = R * band.samples_per_epoch
        for i, snapshot in band_snapshots_float(x_re[start:], x_im[start:], band, R, capture, cfg, slots).items():
            snapshots[params.engine_slot(band, i)] = snapshot

    for s in range(params.SLOTS):
        if snapshots[s] is not None:
            results[s] = correlate_float(snapshots[s], cfg, window=engine.slot_window(cfg, s))
            results[s].slot = s
            results[s].epoch = capture
    return snapshots, results
