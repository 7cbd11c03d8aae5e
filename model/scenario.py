"""Front-end scenarios and testbench files."""

import argparse
import copy
import json
import sys
import time
from pathlib import Path

import numpy as np

from model import engine
from model import gen_tables
from model import params
from model.fixedpoint import sat

DEFAULTS = {
    "seed": 1,
    "noise_sigma": 12.0,
    "restart_epoch": 0,
    "capture_epoch": 2,
    "epochs": None,
    "signals": [],
    "tone": None,
    "num_bins": gen_tables.NUM_BINS_DEFAULT,
    "slot_mask": gen_tables.SLOT_MASK_DEFAULT,
    "config": {},
}

SEARCH_MODES = {"full": params.SEARCH_FULL, "reacquisition": params.SEARCH_REACQUISITION}
REACQUISITION_KEYS = ("search_mode", "reacq_num_bins", "reacq_doppler_step_hz", "windows")
WINDOW_KEYS = ("first", "doppler_first_hz", "centre", "half_width")

# Centre of the prototype filter, in band samples behind the newest sample of a block
FILTER_CENTRE = (params.TAPS * params.BRANCHES - 1) / 2.0 - (params.BRANCHES - 1)


def code_phase_offset(band, delay=0):
    """Code phase found by the correlator minus the planted one, in 2.048 MHz samples."""
    band = params.band(band)
    return (FILTER_CENTRE * 4096.0 / params.BRANCHES - delay) / band.K


def load(case):
    """A case as a dict with every field present; accepts a path or a dict."""
    if isinstance(case, (str, Path)):
        path = Path(case)
        data = json.loads(path.read_text())
        data.setdefault("name", path.stem)
    else:
        data = copy.deepcopy(case)
    merged = copy.deepcopy(DEFAULTS)
    merged.update(data)
    if not isinstance(merged["restart_epoch"], dict):
        merged["restart_epoch"] = {"L1": merged["restart_epoch"], "L2": merged["restart_epoch"]}
    if isinstance(merged["slot_mask"], list):
        merged["slot_mask"] = sum(1 << s for s in merged["slot_mask"])
    if merged["epochs"] is None:
        merged["epochs"] = merged["capture_epoch"] + 4
    for band in params.BANDS:
        R = merged["restart_epoch"][band.name]
        if merged["capture_epoch"] - R < 2:
            raise ValueError("{}: capture epoch must be at least R + 2".format(band.name))
        _, _, samples = engine.snapshot_range(band, R, merged["capture_epoch"], 16383)
        if (R * band.samples_per_epoch + samples) > merged["epochs"] * band.samples_per_epoch:
            raise ValueError("{}: {} epochs do not cover the capture".format(band.name, merged["epochs"]))
    return merged


def config(case):
    """Register settings of a case: reset values with the case's overrides."""
    case = load(case)
    cfg = params.Config()
    cfg.num_bins = int(case["num_bins"])
    cfg.slot_mask = int(case["slot_mask"])
    if "doppler_first_hz" in case:
        cfg.dop_first = params.doppler_increment(case["doppler_first_hz"])
    if "doppler_step_hz" in case:
        cfg.dop_step = params.doppler_increment(case["doppler_step_hz"])
    apply_reacquisition(cfg, case)
    for name, value in case["config"].items():
        if not hasattr(cfg, name):
            raise ValueError("unknown register setting {!r}".format(name))
        setattr(cfg, name, copy.deepcopy(value))
    return cfg


def search_mode(value):
    """SEARCH_MODE value of a case's "search_mode" ("full", "reacquisition", 0 or 1)."""
    if isinstance(value, str):
        if value not in SEARCH_MODES:
            raise ValueError("unknown search mode {!r}".format(value))
        return SEARCH_MODES[value]
    if int(value) not in SEARCH_MODES.values():
        raise ValueError("unknown search mode {!r}".format(value))
    return int(value)


def window_entry(spec):
    """Window of one slot from a case's "windows" item; missing fields keep their reset values."""
    unknown = set(spec) - set(WINDOW_KEYS)
    if unknown:
        raise ValueError("unknown window fields {}".format(sorted(unknown)))
    if "first" in spec and "doppler_first_hz" in spec:
        raise ValueError("a window takes either first or doppler_first_hz, not both")
    first = params.WINDOW_DEFAULT.first
    if "first" in spec:
        first = int(spec["first"])
    elif "doppler_first_hz" in spec:
        first = params.doppler_increment(float(spec["doppler_first_hz"]))
    entry = params.Window(first, int(spec.get("centre", params.WINDOW_DEFAULT.centre)),
                          int(spec.get("half_width", params.WINDOW_DEFAULT.half_width)))
    params.window(entry)
    return entry


def case_windows(data):
    """{engine slot: Window} of the slots a case or phase lists under "windows"."""
    windows = {}
    for key, spec in data.get("windows", {}).items():
        slot = int(key)
        if not 0 <= slot < params.SLOTS:
            raise ValueError("window of slot {} outside 0 to {}".format(slot, params.SLOTS - 1))
        windows[slot] = window_entry(spec)
    return dict(sorted(windows.items()))


def window_slots(case):
    """Slots whose window table entries a case writes, None to write every entry off its reset value."""
    return list(case_windows(case)) if "windows" in case else None


def uses_reacquisition(data):
    return any(key in data for key in REACQUISITION_KEYS)


def apply_reacquisition(cfg, data):
    """Set the reacquisition registers and the listed window table entries of a case or phase."""
    if "search_mode" in data:
        cfg.search_mode = search_mode(data["search_mode"])
    if "reacq_num_bins" in data:
        cfg.reacq_num_bins = int(data["reacq_num_bins"])
    if "reacq_doppler_step_hz" in data:
        cfg.reacq_dop_step = params.doppler_increment(float(data["reacq_doppler_step_hz"]))
    windows = list(cfg.windows)
    for slot, entry in case_windows(data).items():
        windows[slot] = entry
    cfg.windows = windows
    return cfg


def signal_amplitude(cn0_dbhz, sigma, band):
    """Carrier amplitude for a C/N0 against complex noise of sigma per component."""
    return np.sqrt(10.0 ** (cn0_dbhz / 10.0) * 2.0 * sigma ** 2 / band.fs)


def tone_amplitude(level_db, sigma):
    """Tone amplitude at level_db above the noise power in one channel."""
    return np.sqrt(10.0 ** (level_db / 10.0) * 2.0 * sigma ** 2 / params.BRANCHES)


def glonass_signal(band, signal, capture_epoch, length, carrier_phase):
    t = np.arange(length) / band.fs
    doppler = float(signal.get("doppler_hz", 0.0))
    slot_k = int(signal["slot_k"])
    code_rate = params.CODE_RATE * (1.0 + doppler / band.carrier(slot_k))
    start = capture_epoch * 1e-3 + float(signal.get("code_phase", 0.0)) / params.SAMPLE_RATE_OUT
    chips = np.floor((t - start) * code_rate).astype(np.int64) % 511
    code = 1 - 2 * gen_tables.glonass_code()[chips]
    frequency = (band.c0 + slot_k) * band.channel_spacing + doppler
    return code * np.exp(1j * (2 * np.pi * frequency * t + carrier_phase))


def generate(case, tone=True, signals=True):
    """8-bit front-end samples {'L1': (i, q), 'L2': (i, q)} from absolute sample 0."""
    case = load(case)
    sigma = float(case["noise_sigma"])
    noise_seed, phase_seed = np.random.SeedSequence(case["seed"]).spawn(2)
    noise_rng = [np.random.default_rng(s) for s in noise_seed.spawn(2)]
    phase_rng = np.random.default_rng(phase_seed)
    phases = phase_rng.uniform(0.0, 2 * np.pi, len(case["signals"]) + 1)

    streams = {}
    for band in params.BANDS:
        length = case["epochs"] * band.samples_per_epoch
        rng = noise_rng[band.index]
        x = rng.normal(0.0, sigma, length) + 1j * rng.normal(0.0, sigma, length)

        if signals:
            for index, signal in enumerate(case["signals"]):
                if params.band(signal["band"]) is band:
                    amplitude = signal_amplitude(float(signal["cn0_dbhz"]), sigma, band)
                    x += amplitude * glonass_signal(band, signal, case["capture_epoch"], length, phases[index])

        spec = case["tone"]
        if tone and spec and params.band(spec["band"]) is band:
            frequency = (band.c0 + int(spec["slot_k"])) * band.channel_spacing + float(spec.get("offset_hz", 0.0))
            amplitude = tone_amplitude(float(spec["level_db"]), sigma)
            x += amplitude * np.exp(1j * (2 * np.pi * frequency * np.arange(length) / band.fs + phases[-1]))

        x_re = sat(np.round(x.real).astype(np.int64), 8)[0]
        x_im = sat(np.round(x.imag).astype(np.int64), 8)[0]
        streams[band.name] = (x_re, x_im)
    streams["restart_epoch"] = dict(case["restart_epoch"])
    streams["capture_epoch"] = case["capture_epoch"]
    return streams


def planted(case):
    """{engine slot: (expected code phase, expected Doppler in Hz)} of the case's signals."""
    case = load(case)
    expected = {}
    for signal in case["signals"]:
        band = params.band(signal["band"])
        s = params.engine_slot(band, int(signal["slot_k"]) + 7)
        phase = (float(signal.get("code_phase", 0.0)) + code_phase_offset(band)) % params.PERIOD
        expected[s] = (phase, float(signal.get("doppler_hz", 0.0)))
    return expected


def register_writes(cfg, capture_epoch, window_slots=None, reacquisition=None):
    """(address, data) register writes that set cfg and start the capture.

    The reacquisition registers and TABLE_STATUS are written when
    reacquisition is true, and by default only when cfg differs from the
    reset values in a reacquisition setting or window_slots lists a slot.
    The window table entries written are those of window_slots, by default
    every entry that differs from its reset value.
    """
    reset = params.Config()
    reg = params.REGISTERS
    writes = []

    # Slot settings and channel schedules first, before the bands restart
    for s in range(params.SLOTS):
        base = reg["SLOT_BASE"] + 4 * s
        for offset, name in ((params.SLOT_FREQ, "freq"), (params.SLOT_BIAS_PHASE, "phase"),
                             (params.SLOT_BIAS_DELAY, "delay"), (params.SLOT_GAIN, "gains")):
            value = getattr(cfg, name)[s]
            if value != getattr(reset, name)[s]:
                writes.append((base + offset, value & 0xFFFFFFFF))
        if cfg.bin_map[s] != reset.bin_map[s]:
            writes.append((reg["BIN_MAP_BASE"] + s, cfg.bin_map[s]))
    writes.append((reg["SCHED_CHAN_L1"], cfg.sched_chan_l1))
    writes.append((reg["SCHED_CHAN_L2"], cfg.sched_chan_l2))

    # Search settings, then the capture command
    writes.append((reg["SLOT_MASK"], cfg.slot_mask))
    writes.append((reg["NUM_BINS"], cfg.num_bins))
    writes.append((reg["DOPPLER_FIRST"], cfg.dop_first & 0xFFFFFFFF))
    writes.append((reg["DOPPLER_STEP"], cfg.dop_step & 0xFFFFFFFF))
    writes.append((reg["POW_SHIFT"], cfg.pow_shift))
    writes.append((reg["SCHED_FWD"], cfg.sched_fwd))
    writes.append((reg["SCHED_INV"], cfg.sched_inv))

    # Reacquisition settings and window table
    if window_slots is None:
        window_slots = [s for s in range(params.SLOTS) if tuple(cfg.windows[s]) != tuple(reset.windows[s])]
    changed = (cfg.search_mode, cfg.reacq_num_bins, cfg.reacq_dop_step) != \
        (reset.search_mode, reset.reacq_num_bins, reset.reacq_dop_step)
    if reacquisition is None:
        reacquisition = changed or bool(window_slots)
    if reacquisition:
        writes.append((reg["SEARCH_MODE"], cfg.search_mode))
        writes.append((reg["REACQ_NUM_BINS"], cfg.reacq_num_bins))
        writes.append((reg["REACQ_DOPPLER_STEP"], cfg.reacq_dop_step & 0xFFFFFFFF))

        # Clear TABLE_RESET ahead of the table writes, so a clk_engine reset among them sets it again
        # and the reacquisition CAPTURE is rejected
        writes.append((reg["TABLE_STATUS"], params.TABLE_RESET))
        for s in sorted(window_slots):
            first, centre, half_width = cfg.windows[s]
            writes.append((params.window_address(s) + params.WINDOW_FIRST, int(first) & 0xFFFFFFFF))
            writes.append((params.window_address(s) + params.WINDOW_CODE, params.window_code(centre, half_width)))

    writes.append((reg["CAPTURE"], capture_epoch))
    return writes


def window_lines(results):
    """Lines of results_window.txt: slot and RESULT_POSITION [28:24] of every result."""
    return ["{} {}".format(r.slot, r.window_flags) for r in results if r is not None]


def write_tb_files(case, outdir):
    """Front-end samples, register writes and expected snapshots and results."""
    case = load(case)
    out = Path(outdir)
    out.mkdir(parents=True, exist_ok=True)
    cfg = config(case)
    streams = generate(case)

    for band in params.BANDS:
        x_re, x_im = streams[band.name]
        path = out / "fe_{}.txt".format(band.name)
        path.write_text("\n".join("{} {}".format(a, b) for a, b in zip(x_re.tolist(), x_im.tolist())) + "\n")
        print("  wrote {} ({} samples)".format(path, len(x_re)))

    writes = register_writes(cfg, case["capture_epoch"], window_slots(case))
    (out / "regs.txt").write_text("".join("{} {}\n".format(a, d) for a, d in writes))
    print("  wrote {} ({} writes)".format(out / "regs.txt", len(writes)))

    snapshots, results = engine.run_engine(streams, cfg)
    for s, snapshot in enumerate(snapshots):
        if snapshot is None:
            continue
        path = out / "snap_{:02d}.txt".format(s)
        path.write_text("\n".join("{} {}".format(a, b) for a, b in zip(snapshot[0].tolist(), snapshot[1].tolist())) + "\n")
    print("  wrote {} snapshot files".format(sum(s is not None for s in snapshots)))

    lines = ["{} {} {} {} {} {} {}".format(r.slot, r.epoch, r.peak, r.phase, r.bin, r.noise, r.flags)
             for r in results if r is not None]
    (out / "results.txt").write_text("\n".join(lines) + "\n")
    print("  wrote {} ({} slots)".format(out / "results.txt", len(lines)))
    lines = window_lines(results)
    (out / "results_window.txt").write_text("\n".join(lines) + "\n")
    print("  wrote {} ({} slots)".format(out / "results_window.txt", len(lines)))

    # Write CLIP_COUNT of every captured slot
    counts = ["{} {}".format(r.slot, r.clip_count) for r in results if r is not None]
    (out / "clip_counts.txt").write_text("\n".join(counts) + "\n")
    print("  wrote {} ({} slots)".format(out / "clip_counts.txt", len(counts)))
    return snapshots, results


WINDOW_FLAG_NAMES = ((params.RESULT_POSITION_FIRST_BIN, "first"), (params.RESULT_POSITION_LAST_BIN, "last"),
                     (params.RESULT_POSITION_LOW_EDGE, "low"), (params.RESULT_POSITION_HIGH_EDGE, "high"))


def window_text(flags):
    """RESULT_POSITION [28:24] as text: "-" for a full search, else 0xNN and the edges it names."""
    if not flags:
        return "-"
    names = [name for bit, name in WINDOW_FLAG_NAMES if (flags >> (bit - params.WINDOW_FLAGS_SHIFT)) & 1]
    return "0x{:02x} {}".format(flags, ",".join(names)).rstrip()


def summary(case, results, float_results=None):
    """Print one line per searched slot against the planted signals."""
    case = load(case)
    cfg = config(case)
    expected = planted(case)
    header = "slot  band  k   peak      phase  bin  Doppler   PNR dB  expected        flags"
    if float_results:
        header += "  float PNR  diff"
    header += "  window"
    print(header)
    for r in results:
        if r is None:
            continue
        band = params.BANDS[r.slot // params.SLOTS_PER_BAND]
        k = r.slot % params.SLOTS_PER_BAND - 7
        want = expected.get(r.slot)
        want_text = "{:7.1f} {:+6.0f}".format(*want) if want else "noise only    "
        if r.mode == params.SEARCH_REACQUISITION:
            frequency = cfg.window_frequency(r.slot, r.bin)
        else:
            frequency = cfg.bin_frequency(r.bin)
        line = "{:4d}  {}  {:+3d} {:9d} {:6d} {:4d} {:+8.0f} {:8.2f}  {}  0x{:02x}".format(
            r.slot, band.name, k, r.peak, r.phase, r.bin, frequency, r.pnr, want_text, r.flags)
        if float_results:
            f = float_results[r.slot]
            line += "  {:8.2f}  {:+5.2f}".format(f.pnr, r.pnr - f.pnr)
        print(line + "   " + window_text(r.window_flags))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Generate a scenario and its testbench files.")
    parser.add_argument("case", help="case file, e.g. tests/cases/ci_short.json")
    parser.add_argument("--out", help="directory for the testbench files")
    parser.add_argument("--float", action="store_true", help="also run the floating-point model")
    args = parser.parse_args(argv)

    case = load(args.case)
    cfg = config(case)
    if cfg.reacquisition():
        print("scenario: {} (seed {}, E = {}, reacquisition over {} bins of {:.0f} Hz)".format(
            args.case, case["seed"], case["capture_epoch"], cfg.reacq_num_bins,
            params.increment_frequency(cfg.reacq_dop_step)))
    else:
        print("scenario: {} (seed {}, E = {}, {} bins)".format(args.case, case["seed"], case["capture_epoch"],
                                                              case["num_bins"]))
    start = time.time()
    if args.out:
        _, results = write_tb_files(case, args.out)
    else:
        _, results = engine.run_engine(case)
    print("scenario: fixed-point model took {:.1f} s".format(time.time() - start))
    float_results = None
    if args.float:
        from model import floating
        start = time.time()
        _, float_results = floating.run_engine_float(case)
        print("scenario: floating-point model took {:.1f} s".format(time.time() - start))
    summary(case, results, float_results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
