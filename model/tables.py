"""Generated tables, read from rtl/gen."""

import functools
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from model import fixedpoint, gen_tables

GEN_DIR = gen_tables.GEN_DIR


def read_mem(path, width, parts=1):
    """Read a $readmemh file of signed words, split into parts of <width> bits."""
    path = Path(path)
    if not path.exists():
        raise FileNotFoundError("{} is missing, run python3 -m model.gen_tables".format(path))
    words = []
    for line in path.read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            words.append(int(line, 16))
    mask = (1 << width) - 1
    sign = 1 << (width - 1)
    columns = []
    for part in range(parts):
        shift = width * (parts - 1 - part)
        values = np.array([(w >> shift) & mask for w in words], dtype=np.int64)
        columns.append(np.where(values & sign, values - (1 << width), values))
    return columns[0] if parts == 1 else np.stack(columns, axis=-1)


@dataclass(frozen=True)
class Tables:
    h: np.ndarray
    chan_tw: np.ndarray
    slot_cos: np.ndarray
    slot_sin: np.ndarray
    dop_cos: np.ndarray
    dop_sin: np.ndarray
    corr_tw: np.ndarray
    code_spec: np.ndarray
    farrow: np.ndarray
    chan_tw_stage: tuple
    corr_tw_stage: tuple

    @property
    def code_spec_re(self):
        return self.code_spec[:, 0]

    @property
    def code_spec_im(self):
        return self.code_spec[:, 1]

    def twiddle(self, size):
        """(re, im) table of W_size^k, k = 0..size-1."""
        if size == 64:
            table = self.chan_tw
        elif 2048 % size == 0:
            table = self.corr_tw[:: 2048 // size]
        else:
            raise ValueError("no twiddle table for size {}".format(size))
        return table[:, 0], table[:, 1]


@functools.lru_cache(maxsize=4)
def load(gen_dir=None):
    directory = Path(gen_dir) if gen_dir is not None else GEN_DIR
    slot_nco = read_mem(directory / "slot_nco.mem", 18, 2)
    doppler_nco = read_mem(directory / "doppler_nco.mem", 14, 2)
    tables = Tables(
        h=read_mem(directory / "chan_proto.mem", 18),
        chan_tw=read_mem(directory / "chan_twiddle.mem", 18, 2),
        slot_cos=slot_nco[:, 0],
        slot_sin=slot_nco[:, 1],
        dop_cos=doppler_nco[:, 0],
        dop_sin=doppler_nco[:, 1],
        corr_tw=read_mem(directory / "corr_twiddle.mem", 18, 2),
        code_spec=read_mem(directory / "code_spectrum.mem", 18, 2),
        farrow=read_mem(directory / "farrow.mem", 8).reshape(4, 4),
        chan_tw_stage=tuple(read_mem(directory / "chan_twiddle_s{}.mem".format(s), 18, 2)
                            for s in range(len(gen_tables.CHAN_STAGE_SPANS))),
        corr_tw_stage=tuple(read_mem(directory / "corr_twiddle_s{}.mem".format(s), 18, 2)
                            for s in range(len(gen_tables.CORR_STAGE_SPANS))),
    )

    # Check sizes and that every per-stage file is its FFT's table decimated
    expected = {"h": 512, "chan_tw": 64, "slot_cos": 1024, "dop_cos": 1024, "corr_tw": 2048, "code_spec": 2048}
    for name, length in expected.items():
        if len(getattr(tables, name)) != length:
            raise ValueError("{}: {} words, expected {}".format(name, len(getattr(tables, name)), length))
    for spans, stages, full in ((gen_tables.CHAN_STAGE_SPANS, tables.chan_tw_stage, tables.chan_tw),
                                (gen_tables.CORR_STAGE_SPANS, tables.corr_tw_stage, tables.corr_tw)):
        for span, stage in zip(spans, stages):
            if not np.array_equal(stage, full[:: len(full) // span]):
                raise ValueError("per-stage twiddle file for span {} disagrees with the full table".format(span))

    # Check that every folded table the RTL reads rebuilds its whole table
    folded = []
    for stage, span in enumerate(gen_tables.CORR_STAGE_SPANS):
        if span >= gen_tables.QUARTER_TABLE_MIN_SPAN:
            name = "corr_twiddle_s{}_quarter.mem".format(stage)
            quarter = read_mem(directory / name, 18, 2)
            folded.append((name, gen_tables.unfold_quarter(quarter[:, 0], quarter[:, 1], -1),
                           tables.corr_tw_stage[stage]))
    half = read_mem(directory / "code_spectrum_half.mem", 18, 2)
    natural = np.empty_like(tables.code_spec)
    natural[fixedpoint.bitrev(np.arange(2048), 11)] = tables.code_spec
    folded.append(("code_spectrum_half.mem", gen_tables.unfold_code_half(half[:, 0], half[:, 1]), natural))
    quarter = read_mem(directory / "doppler_nco_quarter.mem", 14, 2)
    folded.append(("doppler_nco_quarter.mem", gen_tables.unfold_quarter(quarter[:, 0], quarter[:, 1], 1),
                   doppler_nco))
    for name, (re, im), full in folded:
        if len(re) != len(full) or not (np.array_equal(re, full[:, 0]) and np.array_equal(im, full[:, 1])):
            raise ValueError("{} does not rebuild its whole table".format(name))

    # Check that the branch-packed prototype the RTL reads holds the same taps
    branches = read_mem(directory / "chan_proto_branch.mem", 18, 8)
    if branches.shape != (64, 8) or not np.array_equal(branches[:, ::-1].T.reshape(-1), tables.h):
        raise ValueError("chan_proto_branch.mem disagrees with chan_proto.mem")
    return tables
