"""Correlator vectors with saturating settings, in the model.vectors corr format."""

import argparse
import sys
from pathlib import Path

import numpy as np

from model import engine
from model import params
from model import tables as tables_module
from model import vectors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write correlator vectors that saturate every stage.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bins", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    tables = tables_module.load()
    print("stress: seed {} into {}".format(args.seed, out))

    # No FFT shifts and no power shift, with a strong signal
    cfg = params.Config()
    cfg.num_bins = args.bins
    cfg.sched_fwd = 0
    cfg.sched_inv = 0
    cfg.pow_shift = 0
    code_phase = int(rng.integers(params.PERIOD))
    doppler = cfg.bin_frequency(int(rng.integers(args.bins)))
    q_re, q_im = vectors.snapshot_signal(rng, params.SNAPSHOT_LENGTH, code_phase, doppler, 6.0)

    result = engine.correlate(q_re, q_im, cfg, keep_acc=True, trace=True, tables=tables)
    trace = result.trace
    vectors.write_rows(out / "snapshot.txt", q_re, q_im)
    vectors.write_config(out / "cfg.txt", [("num_bins", cfg.num_bins), ("dop_first", cfg.dop_first),
                                           ("dop_step", cfg.dop_step), ("pow_shift", cfg.pow_shift),
                                           ("sched_fwd", cfg.sched_fwd), ("sched_inv", cfg.sched_inv)])
    for name in ("mix", "fwd", "prod", "inv"):
        vectors.write_rows(out / "{}.txt".format(name), *trace[name])
    vectors.write_rows(out / "pow.txt", trace["pow"])
    vectors.write_rows(out / "acc.txt", result.acc)
    vectors.write_rows(out / "result.txt", [result.peak], [result.phase], [result.bin], [result.noise],
                       [result.flags])
    print("stress: flags 0x{:x}".format(result.flags))
    if result.flags != 0xF:
        print("stress: FAIL, the case does not saturate every correlator stage")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
