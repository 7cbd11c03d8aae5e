"""Requantizer vectors from the fixed-point model, every s14 value at every gain."""

import argparse
import sys
from pathlib import Path

import numpy as np

from model.fixedpoint import rnd, sat

GAINS = 16
VALUES = 1 << 14


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    values = np.arange(VALUES, dtype=np.int64) - VALUES // 2

    # Each gain sees every value in I and in Q, in two different orders
    rows = []
    for gain in range(GAINS):
        y_re = rng.permutation(values)
        y_im = rng.permutation(values)
        q_re, clip_re = sat(rnd(y_re, gain), 4)
        q_im, clip_im = sat(rnd(y_im, gain), 4)
        clipped = (clip_re | clip_im).astype(np.int64)
        rows.append(np.stack([np.full(VALUES, gain), y_re, y_im, q_re, q_im, clipped], axis=1))
        print("requant_vectors: gain {:2d}, {} of {} samples clip".format(gain, int(clipped.sum()), VALUES))

    table = np.concatenate(rows)
    path = out / "requant.txt"
    path.write_text("\n".join(" ".join(str(int(v)) for v in row) for row in table) + "\n")
    print("requant_vectors: wrote {} ({} lines)".format(path, len(table)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
