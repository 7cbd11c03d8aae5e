"""Bit-exact fixed-point model of the engine datapath."""

from dataclasses import dataclass, field

import numpy as np

from model import fft
from model import params
from model import tables as tables_module
from model.fixedpoint import rnd, sat, usat

NCO_INDEX_SHIFT = 22


def _int_array(values):
    return np.asarray(values, dtype=np.int64)


# Channelizer

FIR_LARGEST = (1 << 17) - 1


def polyphase_fir(x_re, x_im, tables=None):
    """Branch sums v[m, p] of every complete block, exact (s29)."""
    tables = tables or tables_module.load()
    x_re = _int_array(x_re)
    x_im = _int_array(x_im)
    blocks = len(x_re) // params.BRANCHES
    history = (params.TAPS - 1) * params.BRANCHES

    # Rows of 64 samples with 7 zero rows of history, each row reversed so column p holds x[64 r + 63 - p]
    padded_re = np.concatenate([np.zeros(history, np.int64), x_re[: blocks * params.BRANCHES]])
    padded_im = np.concatenate([np.zeros(history, np.int64), x_im[: blocks * params.BRANCHES]])
    rows_re = padded_re.reshape(-1, params.BRANCHES)[:, ::-1]
    rows_im = padded_im.reshape(-1, params.BRANCHES)[:, ::-1]
    taps = tables.h.reshape(params.TAPS, params.BRANCHES)

    v_re = np.zeros((blocks, params.BRANCHES), np.int64)
    v_im = np.zeros((blocks, params.BRANCHES), np.int64)
    for t in range(params.TAPS):
        first = params.TAPS - 1 - t
        v_re += taps[t] * rows_re[first: first + blocks]
        v_im += taps[t] * rows_im[first: first + blocks]
    return v_re, v_im


def fir_bound(h):
    """Largest |v| that s8 input can give, and the largest |u| after the rounding."""
    largest = 128 * int(np.abs(_int_array(h)).reshape(params.TAPS, params.BRANCHES).sum(axis=0).max())
    return largest, int(rnd(largest, params.CHAN_FIR_SHIFT))


def channelize(x_re, x_im, band, sched=None, tables=None):
    """Channelizer output Y[m, b] in natural bin order.

    Returns (Y_re, Y_im, flags); flags holds 'fft' (per stage) as sticky
    values and 'fft_blocks' per block. The branch sums are rounded without
    saturation, so the prototype must keep every s8 input inside s18.
    """
    tables = tables or tables_module.load()
    band = params.band(band)
    if sched is None:
        sched = params.Config().sched_chan(band)

    largest_v, largest_u = fir_bound(tables.h)
    if largest_u > FIR_LARGEST:
        raise ValueError("prototype lets |v| reach {}, which rounds to {}, past the s18 limit {}".format(
            largest_v, largest_u, FIR_LARGEST))
    for part in (x_re, x_im):
        if np.any(_int_array(part) < -128) or np.any(_int_array(part) > 127):
            raise ValueError("channelizer input must be s8")

    v_re, v_im = polyphase_fir(x_re, x_im, tables)
    u_re = rnd(v_re, params.CHAN_FIR_SHIFT)
    u_im = rnd(v_im, params.CHAN_FIR_SHIFT)

    out_re, out_im, fft_blocks = fft.fft_dif_fixed(u_re, u_im, sched, params.BRANCHES, tables)
    order = fft.bitrev_order(params.BRANCHES)
    flags = {
        "fft": fft_blocks.any(axis=0),
        "fft_blocks": fft_blocks,
    }
    return out_re[:, order], out_im[:, order], flags


# Slot processor

def nco_phase(freq, phase, n):
    """32-bit NCO phase at channel samples n."""
    n = np.asarray(n, dtype=np.int64)
    product = np.uint64(int(freq) & 0xFFFFFFFF) * (n.astype(np.uint64) & np.uint64(0xFFFFFFFF))
    return ((product + np.uint64(int(phase) & 0xFFFFFFFF)) & np.uint64(0xFFFFFFFF)).astype(np.int64)


def slot_mix(z_re, z_im, freq, phase, n_first, n_last, tables=None):
    """Mixer output w[n] for n = n_first..n_last, zero before n = 0."""
    tables = tables or tables_module.load()
    z_re = _int_array(z_re)
    z_im = _int_array(z_im)
    n = np.arange(n_first, n_last + 1)
    if n_last >= len(z_re):
        raise ValueError("slot needs channel sample {}, only {} given".format(n_last, len(z_re)))

    valid = n >= 0
    source = np.where(valid, n, 0)
    s_re = np.where(valid, z_re[source], 0)
    s_im = np.where(valid, z_im[source], 0)
    address = nco_phase(freq, phase, source) >> NCO_INDEX_SHIFT
    cos_t = tables.slot_cos[address]
    sin_t = tables.slot_sin[address]
    w_re, flag_re = sat(rnd(s_re * cos_t + s_im * sin_t, params.SLOT_MIX_SHIFT), 14)
    w_im, flag_im = sat(rnd(s_im * cos_t - s_re * sin_t, params.SLOT_MIX_SHIFT), 14)

    # Samples before n = 0 are zero in the hardware and never clip
    flag = (flag_re | flag_im) & valid
    return np.where(valid, w_re, 0), np.where(valid, w_im, 0), flag


def farrow(x_m1, x_0, x_1, x_2, mu):
    """Catmull-Rom interpolation in Farrow form; returns (y, clipped)."""
    c1 = x_1 - x_m1
    c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    t3 = rnd(c3 * mu, params.FARROW_FRACTION_BITS)
    t2 = rnd((c2 + t3) * mu, params.FARROW_FRACTION_BITS)
    t1 = rnd((c1 + t2) * mu, params.FARROW_FRACTION_BITS)
    return sat(rnd(2 * x_0 + t1, 1), 14)


def resampler_positions(band, delay, j0, count):
    """(n0, mu) of outputs j0..j0+count-1."""
    band = params.band(band)
    j = np.arange(j0, j0 + count, dtype=np.int64)
    position = j * band.K + int(delay)
    return position >> params.FARROW_FRACTION_BITS, position & ((1 << params.FARROW_FRACTION_BITS) - 1)


def slot_process(z_re, z_im, band, freq, phase, delay, j0, count, tables=None):
    """Slot outputs j0..j0+count-1 from channel samples z[n], n >= 0.

    Returns (y_re, y_im, flags) with flags 'mix' and 'farrow'.
    """
    n0, mu = resampler_positions(band, delay, j0, count)
    n_first = int(n0.min()) - 1
    n_last = int(n0.max()) + 2
    w_re, w_im, mix_flag = slot_mix(z_re, z_im, freq, phase, n_first, n_last, tables)

    base = n0 - n_first
    y_re, flag_re = farrow(w_re[base - 1], w_re[base], w_re[base + 1], w_re[base + 2], mu)
    y_im, flag_im = farrow(w_im[base - 1], w_im[base], w_im[base + 1], w_im[base + 2], mu)

    # Only the mixer outputs that feed these outputs count towards the flag
    used = np.zeros(len(w_re), dtype=bool)
    for offset in range(4):
        used[base - 1 + offset] = True
    flags = {"mix": bool((mix_flag & used).any()), "farrow": bool((flag_re | flag_im).any())}
    return y_re, y_im, flags


def requantize(y_re, y_im, gain, count=False):
    """4-bit snapshot samples; returns (q_re, q_im, clipped).

    With count the third value is the number of parts that saturated (I and Q
    counted separately), which is what CLIP_COUNT reports for a capture.
    """
    q_re, flag_re = sat(rnd(_int_array(y_re), int(gain)), 4)
    q_im, flag_im = sat(rnd(_int_array(y_im), int(gain)), 4)
    clips = int(np.count_nonzero(flag_re)) + int(np.count_nonzero(flag_im))
    return q_re, q_im, (clips if count else clips > 0)


# Band capture

def snapshot_range(band, R, E, delay=0):
    """First output index, and channel samples and band samples a capture needs."""
    band = params.band(band)
    if E - R < 2:
        raise ValueError("capture epoch E must be at least R + 2")
    j0 = params.PERIOD * (E - R)
    n0, _ = resampler_positions(band, delay, j0 + params.SNAPSHOT_LENGTH - 1, 1)
    channel_samples = int(n0[0]) + 3
    return j0, channel_samples, channel_samples * params.BRANCHES


def band_snapshots(x_re, x_im, band, R, E, cfg=None, with_flags=False, slots=None, tables=None):
    """Snapshots {engine slot i (0 to 13 within the band): (q_re, q_im)}.

    x starts at band index 0, the first sample of epoch R. With with_flags the
    band's channel FFT, mixer and Farrow flags cover every sample from the
    restart to the end of the capture, and the requantizer flags the capture.
    """
    cfg = cfg or params.Config()
    band = params.band(band)
    tables = tables or tables_module.load()
    slots = range(params.SLOTS_PER_BAND) if slots is None else slots

    j0, _, samples = snapshot_range(band, R, E, max(cfg.delay))
    if len(x_re) < samples:
        raise ValueError("{} capture at E = {} needs {} band samples, {} given".format(band.name, E, samples, len(x_re)))
    Y_re, Y_im, chan_flags = channelize(x_re[:samples], x_im[:samples], band, cfg.sched_chan(band), tables)

    snapshots = {}
    flags = {"fft": chan_flags["fft"], "mix": False, "farrow": False, "requant": {}, "clip_count": {}}
    for i in slots:
        s = params.engine_slot(band, i)
        column = cfg.bin_map[s]

        # Run the slot from its restart so that the sticky flags cover every sample the hardware saw
        y_re, y_im, slot_flags = slot_process(Y_re[:, column], Y_im[:, column], band, cfg.freq[s], cfg.phase[s],
                                              cfg.delay[s], 0, j0 + params.SNAPSHOT_LENGTH, tables)
        q_re, q_im, clips = requantize(y_re[j0:], y_im[j0:], cfg.gains[s], count=True)
        snapshots[i] = (q_re, q_im)
        flags["mix"] |= slot_flags["mix"]
        flags["farrow"] |= slot_flags["farrow"]
        flags["requant"][i] = clips > 0
        flags["clip_count"][i] = clips
    return (snapshots, flags) if with_flags else snapshots


# Correlator

@dataclass
class Result:
    peak: int
    phase: int
    bin: int
    noise: int
    flags: int
    num_bins: int
    acc: np.ndarray = None
    stage_flags: dict = field(default_factory=dict)
    trace: dict = None
    slot: int = None
    epoch: int = None
    clip_count: int = None
    mode: int = params.SEARCH_FULL
    window_flags: int = 0
    window: params.Window = None

    @property
    def pnr(self):
        return pnr(self.peak, self.noise, self.num_bins)

    @property
    def position(self):
        """RESULT_POSITION as the host reads it."""
        return self.phase | (self.bin << 16) | (self.window_flags << params.WINDOW_FLAGS_SHIFT)


def pnr(peak, noise, num_bins):
    """Peak-to-noise ratio in dB."""
    if noise <= 0:
        return float("inf") if peak > 0 else float("nan")
    return 10.0 * np.log10(float(peak) * num_bins * params.PERIOD / float(noise))


def search_bins(cfg, window=None):
    """(bins, first increment, step) of a full search, or of a reacquisition with a window."""
    if window is None:
        return cfg.num_bins, cfg.dop_first, cfg.dop_step
    bins = int(cfg.reacq_num_bins)
    if not 1 <= bins <= params.REACQ_NUM_BINS_LARGEST:
        raise ValueError("REACQ_NUM_BINS {} outside 1 to {}, the capture would be rejected".format(
            bins, params.REACQ_NUM_BINS_LARGEST))
    return bins, params.window(window).first, cfg.reacq_dop_step


def doppler_phases(cfg, window=None):
    """theta[b, n] for every bin and n = 0..6143."""
    num_bins, first, step = search_bins(cfg, window)
    bins = np.arange(num_bins, dtype=np.int64)
    increment = (first + bins * step) & 0xFFFFFFFF
    n = np.arange(params.SNAPSHOT_LENGTH, dtype=np.int64)
    return (increment[:, None] * n[None, :]) & 0xFFFFFFFF


def window_mask(window):
    """Cells tau = 0..2047 inside a window's code-phase range."""
    entry = params.window(window)
    distance = (np.arange(params.PERIOD) - entry.centre) % params.PERIOD
    return (distance <= entry.half_width) | (distance >= params.PERIOD - entry.half_width)


def window_peak(acc, window=None):
    """(bin, tau) of the first largest cell in visiting order, over the window's cells only."""
    if window is None:
        return divmod(int(np.argmax(acc)), params.PERIOD)

    # Cells outside the window drop below every cell inside, which is never negative
    masked = np.where(window_mask(window)[None, :], acc, -1)
    return divmod(int(np.argmax(masked)), params.PERIOD)


def window_flags(phase, bin_index, num_bins, window):
    """RESULT_POSITION [28:24] of a result; zero for a full search."""
    if window is None:
        return 0
    entry = params.window(window)
    flags = 1 << (params.RESULT_POSITION_MODE - params.WINDOW_FLAGS_SHIFT)
    if bin_index == 0:
        flags |= 1 << (params.RESULT_POSITION_FIRST_BIN - params.WINDOW_FLAGS_SHIFT)
    if bin_index == num_bins - 1:
        flags |= 1 << (params.RESULT_POSITION_LAST_BIN - params.WINDOW_FLAGS_SHIFT)
    if entry.half_width < params.HALF_WIDTH_WHOLE:
        if phase == (entry.centre - entry.half_width) % params.PERIOD:
            flags |= 1 << (params.RESULT_POSITION_LOW_EDGE - params.WINDOW_FLAGS_SHIFT)
        if phase == (entry.centre + entry.half_width) % params.PERIOD:
            flags |= 1 << (params.RESULT_POSITION_HIGH_EDGE - params.WINDOW_FLAGS_SHIFT)
    return flags


def correlate(q_re, q_im, cfg=None, keep_acc=False, trace=False, tables=None, window=None):
    """Search one snapshot over cfg.num_bins Doppler bins.

    With a window (first, centre, half_width) the snapshot is searched as a
    reacquisition of that slot instead, over cfg.reacq_num_bins bins from
    the window's first increment in steps of cfg.reacq_dop_step.
    """
    cfg = cfg or params.Config()
    tables = tables or tables_module.load()
    q_re = _int_array(q_re)
    q_im = _int_array(q_im)
    if q_re.shape != (params.SNAPSHOT_LENGTH,):
        raise ValueError("snapshot must hold {} samples".format(params.SNAPSHOT_LENGTH))
    num_bins = search_bins(cfg, window)[0]
    frame_shape = (num_bins, 3, params.PERIOD)

    # Doppler mixer
    address = doppler_phases(cfg, window) >> NCO_INDEX_SHIFT
    dcos = tables.dop_cos[address]
    dsin = tables.dop_sin[address]
    d_re = (q_re * dcos + q_im * dsin).reshape(frame_shape)
    d_im = (q_im * dcos - q_re * dsin).reshape(frame_shape)

    # Forward FFT and code product
    X_re, X_im, fwd_ovf = fft.fft_dif_fixed(d_re, d_im, cfg.sched_fwd, params.PERIOD, tables)
    C_re = tables.code_spec[:, 0]
    C_im = tables.code_spec[:, 1]
    Y_re, code_re = sat(rnd(X_re * C_re + X_im * C_im, params.CODE_PRODUCT_SHIFT), 18)
    Y_im, code_im = sat(rnd(X_im * C_re - X_re * C_im, params.CODE_PRODUCT_SHIFT), 18)
    code_ovf = (code_re | code_im).any(axis=-1)

    # Inverse FFT and power
    y_re, y_im, inv_ovf = fft.ifft_dit_fixed(Y_re, Y_im, cfg.sched_inv, params.PERIOD, tables)
    P, power_clip = usat(rnd(y_re * y_re + y_im * y_im, cfg.pow_shift), 24)
    power_ovf = power_clip.any(axis=-1)

    # Accumulate, then peak over the window and noise over every cell
    A = P.sum(axis=1)
    peak_bin, peak_phase = window_peak(A, window)
    flags = ((int(fwd_ovf.any()) << params.RESULT_FLAG_FORWARD) | (int(code_ovf.any()) << params.RESULT_FLAG_CODE)
             | (int(inv_ovf.any()) << params.RESULT_FLAG_INVERSE) | (int(power_ovf.any()) << params.RESULT_FLAG_POWER))
    result = Result(
        peak=int(A[peak_bin, peak_phase]),
        phase=int(peak_phase),
        bin=int(peak_bin),
        noise=int(A.sum()),
        flags=flags,
        num_bins=num_bins,
        acc=A if keep_acc else None,
        stage_flags={"fwd": fwd_ovf.any(axis=(0, 1)), "code": bool(code_ovf.any()),
                     "inv": inv_ovf.any(axis=(0, 1)), "power": bool(power_ovf.any())},
        mode=params.SEARCH_FULL if window is None else params.SEARCH_REACQUISITION,
        window_flags=window_flags(peak_phase, peak_bin, num_bins, window),
        window=None if window is None else params.Window(*(int(value) for value in window)),
    )
    if trace:
        result.trace = {
            "mix": (d_re, d_im), "fwd": (X_re, X_im), "prod": (Y_re, Y_im), "inv": (y_re, y_im), "pow": P,
            "fwd_ovf": fwd_ovf, "code_ovf": code_ovf, "inv_ovf": inv_ovf, "power_ovf": power_ovf,
        }
    return result


# Whole engine

def slot_window(cfg, slot):
    """The window a slot is searched with, None for a full search."""
    return cfg.windows[slot] if cfg.reacquisition() else None


def overflow_register(band_flags, results):
    """The OVERFLOW register after a capture and search."""
    value = 0
    for band in params.BANDS:
        flags = band_flags.get(band.name)
        if not flags:
            continue
        base = 4 * band.index
        for stage in range(3):
            value |= int(flags["fft"][stage]) << (base + 1 + stage)
        value |= int(flags["mix"]) << (8 + 2 * band.index)
        value |= int(flags["farrow"]) << (9 + 2 * band.index)
    for result in results:
        if result is None:
            continue
        for stage in range(6):
            value |= int(result.stage_flags["fwd"][stage]) << (12 + stage)
            value |= int(result.stage_flags["inv"][stage]) << (19 + stage)
        value |= int(result.stage_flags["code"]) << 18
        value |= int(result.stage_flags["power"]) << 25
    return value


def run_engine(case_or_streams, cfg=None, with_flags=False):
    """Capture and search every enabled slot; returns (snapshots[28], results[28]).

    With cfg.search_mode 1 slot s is searched as a reacquisition with
    cfg.windows[s].

    case_or_streams is a scenario case (dict or path) or a dict with 'L1' and
    'L2' streams (x_re, x_im) from absolute sample 0, 'restart_epoch' (int or
    per band) and 'capture_epoch'. Slots outside the slot mask are None.
    """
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

    tables = tables_module.load()
    snapshots = [None] * params.SLOTS
    results = [None] * params.SLOTS
    band_flags = {}
    requant_register = 0
    clip_count = [None] * params.SLOTS
    for band in params.BANDS:
        slots = [i for i in range(params.SLOTS_PER_BAND) if cfg.enabled(params.engine_slot(band, i))]
        if not slots:
            continue
        R = restart[band.name]
        x_re, x_im = streams[band.name]
        start = R * band.samples_per_epoch

        # Process all 14 slots, because the band's mixer and Farrow flags see every slot
        captured, flags = band_snapshots(x_re[start:], x_im[start:], band, R, capture, cfg, True, None, tables)
        band_flags[band.name] = flags
        for i in slots:
            snapshot = captured[i]
            s = params.engine_slot(band, i)
            snapshots[s] = snapshot
            requant_register |= int(flags["requant"][i]) << s
            clip_count[s] = flags["clip_count"][i]

    for s in range(params.SLOTS):
        if snapshots[s] is None:
            continue
        result = correlate(snapshots[s][0], snapshots[s][1], cfg, tables=tables, window=slot_window(cfg, s))
        result.flags |= ((requant_register >> s) & 1) << params.RESULT_FLAG_REQUANT
        result.clip_count = clip_count[s]
        result.slot = s
        result.epoch = capture
        results[s] = result

    if with_flags:
        return snapshots, results, {"bands": band_flags, "overflow": overflow_register(band_flags, results),
                                    "requant": requant_register, "clip_count": clip_count}
    return snapshots, results
