"""RTL testbench vectors."""

import argparse
import sys
from pathlib import Path

import numpy as np

from model import engine
from model import fft
from model import gen_tables
from model import params
from model import tables as tables_module
from model.fixedpoint import rnd, sat

KINDS = ("fft64", "fft2048", "ifft2048", "corr", "chan", "slot")
BAND_CODE = {"L1": 0, "L2": 1}


def write_rows(path, *columns):
    columns = [np.asarray(c, dtype=np.int64).ravel() for c in columns]
    text = "\n".join(" ".join(str(int(v)) for v in row) for row in zip(*columns))
    Path(path).write_text(text + "\n" if text else "")
    print("  wrote {} ({} lines)".format(path, len(columns[0])))


def write_config(path, items):
    Path(path).write_text("".join("{} {}\n".format(name, int(value)) for name, value in items))
    print("  wrote {}".format(path))


def gaussian_int(rng, sigma, shape, bits):
    values = np.round(rng.normal(0.0, sigma, shape)).astype(np.int64)
    return sat(values, bits)[0]


def tone(length, cycles, amplitude, phase=0.0):
    angle = 2 * np.pi * cycles * np.arange(length) / length + phase
    return np.round(amplitude * np.cos(angle)).astype(np.int64), np.round(amplitude * np.sin(angle)).astype(np.int64)


# Snapshot-like 4-bit samples

def snapshot_noise(rng, length, sigma=2.75):
    return gaussian_int(rng, sigma, length, 4), gaussian_int(rng, sigma, length, 4)


def snapshot_signal(rng, length, code_phase, doppler_hz, amplitude, sigma=2.75):
    """4-bit samples of a code signal in noise, code chip 0 at sample code_phase."""
    t = np.arange(length)
    code = gen_tables.code_samples()[(t - code_phase) % params.PERIOD]
    carrier = np.exp(2j * np.pi * doppler_hz * t / params.SAMPLE_RATE_OUT + 2j * np.pi * rng.random())
    signal = amplitude * code * carrier
    noisy_re = signal.real + rng.normal(0.0, sigma, length)
    noisy_im = signal.imag + rng.normal(0.0, sigma, length)
    return sat(np.round(noisy_re).astype(np.int64), 4)[0], sat(np.round(noisy_im).astype(np.int64), 4)[0]


def doppler_mix(q_re, q_im, increment, tables):
    theta = (increment * np.arange(len(q_re), dtype=np.int64)) & 0xFFFFFFFF
    address = theta >> engine.NCO_INDEX_SHIFT
    dcos = tables.dop_cos[address]
    dsin = tables.dop_sin[address]
    return q_re * dcos + q_im * dsin, q_im * dcos - q_re * dsin


# FFT frames

def fft64_frames(rng, frames):
    n = params.BRANCHES
    shape_re, shape_im = [], []
    for frame in range(frames):
        kind = frame % 8
        if kind == 1:
            re, im = tone(n, 8, 34000.0, rng.random() * 6.28)
            re = re + gaussian_int(rng, 600, n, 18)
            im = im + gaussian_int(rng, 600, n, 18)
        elif kind == 2:
            re = np.zeros(n, np.int64)
            im = np.zeros(n, np.int64)
            re[rng.integers(n)] = 131071
            im[rng.integers(n)] = -131072
        elif kind == 3:
            re = rng.integers(-131072, 131072, n)
            im = rng.integers(-131072, 131072, n)
        elif kind == 4:
            re = np.full(n, 131071, np.int64)
            im = np.full(n, -131072, np.int64)
        elif kind == 5:
            re, im = tone(n, int(rng.integers(n)), 131071.0)
        else:
            re = gaussian_int(rng, 5800, n, 18)
            im = gaussian_int(rng, 5800, n, 18)
        shape_re.append(sat(re, 18)[0])
        shape_im.append(sat(im, 18)[0])
    return np.array(shape_re), np.array(shape_im)


def fft2048_frames(rng, frames, tables):
    n = params.PERIOD
    frames_re, frames_im = [], []
    for frame in range(frames):
        kind = frame % 8
        increment = int(rng.integers(-20971520, 20971520)) & 0xFFFFFFFF
        if kind == 1:
            q_re, q_im = tone(n, 0.25, 40.0)
            q_re, q_im = sat(q_re, 4)[0], sat(q_im, 4)[0]
            re, im = doppler_mix(q_re, q_im, 0, tables)
        elif kind == 2:
            re = np.zeros(n, np.int64)
            im = np.zeros(n, np.int64)
            re[rng.integers(n)] = 131071
        elif kind == 3:
            re = rng.integers(-131072, 131072, n)
            im = rng.integers(-131072, 131072, n)
        elif kind == 4:
            angle = 2 * np.pi * (int(rng.integers(1, n)) * np.arange(n) / n + 0.125)
            re = sat(np.round(185363.0 * np.cos(angle)).astype(np.int64), 18)[0]
            im = sat(np.round(185363.0 * np.sin(angle)).astype(np.int64), 18)[0]
        elif kind == 5:
            q_re, q_im = snapshot_signal(rng, n, int(rng.integers(n)), 0.0, 2.5)
            re, im = doppler_mix(q_re, q_im, increment, tables)
        else:
            q_re, q_im = snapshot_noise(rng, n)
            re, im = doppler_mix(q_re, q_im, increment, tables)
        frames_re.append(re)
        frames_im.append(im)
    return np.array(frames_re), np.array(frames_im)


def ifft2048_frames(rng, frames, tables):
    """Code-product outputs of realistic forward frames, plus full-scale frames."""
    d_re, d_im = fft2048_frames(rng, frames, tables)
    X_re, X_im, _ = fft.fft_dif_fixed(d_re, d_im, gen_tables.SCHED_FWD_DEFAULT, params.PERIOD, tables)
    C_re, C_im = tables.code_spec[:, 0], tables.code_spec[:, 1]
    Y_re = sat(rnd(X_re * C_re + X_im * C_im, params.CODE_PRODUCT_SHIFT), 18)[0]
    Y_im = sat(rnd(X_im * C_re - X_re * C_im, params.CODE_PRODUCT_SHIFT), 18)[0]
    for frame in range(frames):
        if frame % 8 == 6:
            Y_re[frame] = rng.integers(-131072, 131072, params.PERIOD)
            Y_im[frame] = rng.integers(-131072, 131072, params.PERIOD)
    return Y_re, Y_im


def write_fft(kind, rng, frames, sched, out):
    tables = tables_module.load()
    if kind == "fft64":
        sched = gen_tables.SCHED_CHAN_L1_DEFAULT if sched is None else sched
        x_re, x_im = fft64_frames(rng, frames)
        y_re, y_im, ovf = fft.fft_dif_fixed(x_re, x_im, sched, params.BRANCHES, tables)
    elif kind == "fft2048":
        sched = gen_tables.SCHED_FWD_DEFAULT if sched is None else sched
        x_re, x_im = fft2048_frames(rng, frames, tables)
        y_re, y_im, ovf = fft.fft_dif_fixed(x_re, x_im, sched, params.PERIOD, tables)
    else:
        sched = gen_tables.SCHED_INV_DEFAULT if sched is None else sched
        x_re, x_im = ifft2048_frames(rng, frames, tables)
        y_re, y_im, ovf = fft.ifft_dit_fixed(x_re, x_im, sched, params.PERIOD, tables)
    write_rows(out / "in.txt", x_re, x_im)
    write_rows(out / "sched.txt", [sched])
    write_rows(out / "out.txt", y_re, y_im)
    write_rows(out / "ovf.txt", fft.ovf_mask(ovf))
    print("  {} frames, schedule 0x{:03x}, {} frame(s) with an overflow".format(frames, sched, int((ovf.any(axis=-1)).sum())))


# Correlator

def write_corr(rng, bins, out, overrides):
    tables = tables_module.load()
    cfg = params.Config()
    cfg.num_bins = bins
    for name, value in overrides.items():
        if value is not None:
            setattr(cfg, name, value)
    code_phase = int(rng.integers(params.PERIOD))
    signal_bin = int(rng.integers(bins))
    doppler = cfg.bin_frequency(signal_bin) + float(rng.uniform(-100.0, 100.0))
    q_re, q_im = snapshot_signal(rng, params.SNAPSHOT_LENGTH, code_phase, doppler, 0.35)

    # Saturate a short burst so the requantized input reaches -8 and 7
    burst = int(rng.integers(params.SNAPSHOT_LENGTH - 64))
    q_re[burst: burst + 32] = np.where(np.arange(32) % 2, 7, -8)

    result = engine.correlate(q_re, q_im, cfg, keep_acc=True, trace=True, tables=tables)
    trace = result.trace
    write_rows(out / "snapshot.txt", q_re, q_im)
    write_config(out / "cfg.txt", [("num_bins", cfg.num_bins), ("dop_first", cfg.dop_first),
                                   ("dop_step", cfg.dop_step), ("pow_shift", cfg.pow_shift),
                                   ("sched_fwd", cfg.sched_fwd), ("sched_inv", cfg.sched_inv)])
    write_rows(out / "mix.txt", *trace["mix"])
    write_rows(out / "fwd.txt", *trace["fwd"])
    write_rows(out / "prod.txt", *trace["prod"])
    write_rows(out / "inv.txt", *trace["inv"])
    write_rows(out / "pow.txt", trace["pow"])
    write_rows(out / "acc.txt", result.acc)
    write_rows(out / "result.txt", [result.peak], [result.phase], [result.bin], [result.noise], [result.flags])
    print("  planted code phase {} near bin {}; found phase {} bin {}, PNR {:.1f} dB, flags 0x{:x}".format(
        code_phase, signal_bin, result.phase, result.bin, result.pnr, result.flags))


# Channelizer

def write_chan(rng, frames, band, sched, out):
    band = params.band(band)
    sched = params.Config().sched_chan(band) if sched is None else sched
    blocks = max(frames, 1) * 64
    length = blocks * params.BRANCHES
    n = np.arange(length)
    sigma = 12.0
    x = rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length)

    # Tone at the centre of slot 0, then a full-scale burst near the end that overflows the FFT
    x += 67.0 * np.exp(2j * np.pi * band.c0 * n / params.BRANCHES)
    burst = length - 24 * params.BRANCHES
    x[burst: burst + 16 * params.BRANCHES] = 180 * np.exp(
        2j * np.pi * ((band.c0 + 3) * n[:16 * params.BRANCHES] / params.BRANCHES + 0.125))
    x_re = sat(np.round(x.real).astype(np.int64), 8)[0]
    x_im = sat(np.round(x.imag).astype(np.int64), 8)[0]

    Y_re, Y_im, flags = engine.channelize(x_re, x_im, band, sched)
    bins = gen_tables.bin_map_default()
    block_index = np.repeat(np.arange(Y_re.shape[0]), params.SLOTS_PER_BAND)
    slot_index = np.tile(np.arange(params.SLOTS_PER_BAND), Y_re.shape[0])
    write_rows(out / "x.txt", x_re, x_im)
    write_config(out / "cfg.txt", [("band", band.index), ("sched", sched)])
    write_rows(out / "out.txt", block_index, slot_index, Y_re[:, bins], Y_im[:, bins])
    write_rows(out / "flags.txt", np.arange(Y_re.shape[0]), fft.ovf_mask(flags["fft_blocks"]))
    print("  {} blocks, schedule 0x{:02x}, FFT stage flags {}".format(
        Y_re.shape[0], sched, flags["fft"].astype(int).tolist()))


# Slot processor

def write_slot(rng, frames, band, out):
    band = params.band(band)
    count = max(frames, 1) * params.PERIOD
    n0, _ = engine.resampler_positions(band, 16383, count - 1, 1)
    samples = int(n0[0]) + 3
    n = np.arange(samples)
    cfg_rows = []
    z_rows, out_rows, q_rows, flag_rows = [], [], [], []
    for i in range(params.SLOTS_PER_BAND):
        offset_hz = float(rng.uniform(-150e3, 150e3))
        freq = params.nco_frequency(offset_hz, band)
        phase = int(rng.integers(1 << 32))
        delay = int(rng.integers(1 << 14))
        gain = gen_tables.GAIN_DEFAULT
        z = rng.normal(0.0, 1536.0, samples) + 1j * rng.normal(0.0, 1536.0, samples)
        z += 1500.0 * np.exp(2j * np.pi * offset_hz * n / band.channel_rate)
        if i == 3:
            z += 68600.0 * np.exp(2j * np.pi * offset_hz * n / band.channel_rate)
        if i == 5:
            z[samples // 2: samples // 2 + 16] = 131071 + 131071j
        z_re = sat(np.round(z.real).astype(np.int64), 18)[0]
        z_im = sat(np.round(z.imag).astype(np.int64), 18)[0]
        y_re, y_im, flags = engine.slot_process(z_re, z_im, band, freq, phase, delay, 0, count)
        q_re, q_im, requant_flag = engine.requantize(y_re, y_im, gain)
        cfg_rows.append((i, freq, phase, delay, gain))
        z_rows.append((np.full(samples, i), n, z_re, z_im))
        out_rows.append((np.full(count, i), np.arange(count), y_re, y_im))
        q_rows.append((np.full(count, i), np.arange(count), q_re, q_im))
        flag_rows.append((i, int(flags["mix"]), int(flags["farrow"]), int(requant_flag)))

    def stacked(rows):
        return [np.concatenate([r[c] for r in rows]) for c in range(4)]

    write_rows(out / "z.txt", *stacked(z_rows))
    lines = ["band {}".format(band.index)] + ["{} {} {} {} {}".format(*row) for row in cfg_rows]
    (out / "cfg.txt").write_text("\n".join(lines) + "\n")
    print("  wrote {}".format(out / "cfg.txt"))
    write_rows(out / "out.txt", *stacked(out_rows))
    write_rows(out / "q.txt", *stacked(q_rows))
    write_rows(out / "flags.txt", *zip(*flag_rows))
    print("  {} outputs per slot from {} channel samples".format(count, samples))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write RTL testbench vectors from the fixed-point model.")
    parser.add_argument("kind", choices=KINDS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=8,
                        help="FFT frames, channelizer blocks / 64, or slot outputs / 2048")
    parser.add_argument("--bins", type=int, default=3, help="Doppler bins for corr")
    parser.add_argument("--band", default="L1", help="band for chan and slot")
    parser.add_argument("--sched", type=lambda v: int(v, 0), default=None, help="shift schedule override")
    parser.add_argument("--sched-fwd", type=lambda v: int(v, 0), default=None, help="corr forward schedule")
    parser.add_argument("--sched-inv", type=lambda v: int(v, 0), default=None, help="corr inverse schedule")
    parser.add_argument("--pow-shift", type=int, default=None, help="corr power shift")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    print("vectors: {} seed {} into {}".format(args.kind, args.seed, out))
    if args.kind in ("fft64", "fft2048", "ifft2048"):
        write_fft(args.kind, rng, args.frames, args.sched, out)
    elif args.kind == "corr":
        write_corr(rng, args.bins, out, {"sched_fwd": args.sched_fwd, "sched_inv": args.sched_inv,
                                         "pow_shift": args.pow_shift})
    elif args.kind == "chan":
        write_chan(rng, args.frames, args.band, args.sched, out)
    else:
        write_slot(rng, args.frames, args.band, out)
    print("vectors: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
