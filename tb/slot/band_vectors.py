"""Band vectors from the fixed-point model: input samples, settings and the captured slot outputs."""

import argparse
import sys
from pathlib import Path

import numpy as np

from model import engine
from model import gen_tables
from model import params
from model.fixedpoint import sat

SNAPSHOT = params.SNAPSHOT_LENGTH


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--band", default="L1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=int, default=2, help="capture offset E - R in epochs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    band = params.band(args.band)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cfg = params.Config()
    sched = cfg.sched_chan(band)
    bins = gen_tables.bin_map_default()

    # Every slot on one delay, so that all slots give their extra output in the same block
    delay = int(rng.integers(1 << 14))
    offsets = rng.uniform(-150e3, 150e3, params.SLOTS_PER_BAND)
    freq = [params.nco_frequency(f, band) for f in offsets]
    phase = [int(v) for v in rng.integers(0, 1 << 32, params.SLOTS_PER_BAND, dtype=np.int64)]

    j0, _, length = engine.snapshot_range(band, 0, args.offset, delay)
    n = np.arange(length)
    x = rng.normal(0.0, 14.0, length) + 1j * rng.normal(0.0, 14.0, length)
    for i in range(params.SLOTS_PER_BAND):
        carrier = (band.c0 + i - 7) / params.BRANCHES + offsets[i] / band.fs
        x += 6.0 * np.exp(2j * np.pi * (carrier * n + rng.random()))
    x_re = sat(np.round(x.real).astype(np.int64), 8)[0]
    x_im = sat(np.round(x.imag).astype(np.int64), 8)[0]

    Y_re, Y_im, _ = engine.channelize(x_re, x_im, band, sched)
    rows = []
    for i in range(params.SLOTS_PER_BAND):
        y_re, y_im, _ = engine.slot_process(Y_re[:, bins[i]], Y_im[:, bins[i]], band, freq[i], phase[i], delay,
                                            j0, SNAPSHOT)
        rows.append(np.stack([np.full(SNAPSHOT, i), np.arange(SNAPSHOT), y_re, y_im], axis=1))

    (out / "x.txt").write_text("\n".join("{} {}".format(a, b) for a, b in zip(x_re, x_im)) + "\n")
    lines = ["band {}".format(band.index), "sched {}".format(sched), "offset {}".format(args.offset)]
    lines += ["{} {} {} {} {}".format(i, freq[i], phase[i], delay, bins[i]) for i in range(params.SLOTS_PER_BAND)]
    (out / "cfg.txt").write_text("\n".join(lines) + "\n")
    table = np.concatenate(rows)
    (out / "snap.txt").write_text("\n".join(" ".join(str(int(v)) for v in row) for row in table) + "\n")
    print("band_vectors: {} samples of {}, delay {} on every slot, capture of outputs {} to {}".format(
        length, band.name, delay, j0, j0 + SNAPSHOT - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
