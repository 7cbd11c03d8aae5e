"""Radix-2^2 single-delay-feedback FFT flow graphs."""

import numpy as np

from model import tables as tables_module
from model.fixedpoint import rnd, sat

DATA_BITS = 18
TWIDDLE_SHIFT = 16
QUARTER_EXPONENT = (0, 2, 1, 3)


def spans(n):
    """Stage spans in forward processing order."""
    if n < 2 or n & (n - 1):
        raise ValueError("FFT size must be a power of two, got {}".format(n))
    result = []
    span = n
    while span >= 4:
        result.append(span)
        span //= 4
    if span == 2:
        result.append(2)
    return result


def schedule_shifts(sched, stages):
    """Per-stage shifts from a packed schedule (stage 0 in bits 1:0) or a sequence."""
    if np.ndim(sched) == 0:
        values = [(int(sched) >> (2 * s)) & 3 for s in range(stages)]
    else:
        values = [int(v) for v in sched]
        if len(values) != stages:
            raise ValueError("schedule has {} stages, expected {}".format(len(values), stages))
        if any(v < 0 or v > 3 for v in values):
            raise ValueError("stage shift must be 0 to 3")
    return [min(v, 2) for v in values]


def _twiddle_exponents(span):
    quarter = span // 4
    offset = np.arange(quarter)
    return np.stack([offset * r for r in QUARTER_EXPONENT])


def _twiddle_product(x_re, x_im, w_re, w_im):
    y_re, flag_re = sat(rnd(x_re * w_re - x_im * w_im, TWIDDLE_SHIFT), DATA_BITS)
    y_im, flag_im = sat(rnd(x_re * w_im + x_im * w_re, TWIDDLE_SHIFT), DATA_BITS)
    return y_re, y_im, flag_re | flag_im


def _requantize(o_re, o_im, shift):
    y_re, flag_re = sat(rnd(o_re, shift), DATA_BITS)
    y_im, flag_im = sat(rnd(o_im, shift), DATA_BITS)
    return y_re, y_im, flag_re | flag_im


def _frame_flag(flags, lead_shape):
    return flags.reshape(lead_shape + (-1,)).any(axis=-1)


def _prepare(re, im, n):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    if re.shape != im.shape:
        raise ValueError("re and im shapes differ")
    if n is None:
        n = re.shape[-1]
    if re.shape[-1] != n:
        raise ValueError("last axis is {}, expected {}".format(re.shape[-1], n))
    return re, im, n


def fft_dif_fixed(re, im, sched, n=None, tables=None):
    """Forward FFT, natural order in, bit-reversed out; returns (re, im, ovf[..., stages])."""
    re, im, n = _prepare(re, im, n)
    tables = tables or tables_module.load()
    table_re, table_im = tables.twiddle(n)
    stage_spans = spans(n)
    shifts = schedule_shifts(sched, len(stage_spans))
    lead = re.shape[:-1]
    ovf = np.zeros(lead + (len(stage_spans),), dtype=bool)

    for stage, (span, shift) in enumerate(zip(stage_spans, shifts)):
        if span == 2:
            x_re = re.reshape(lead + (n // 2, 2))
            x_im = im.reshape(lead + (n // 2, 2))
            o_re = np.stack([x_re[..., 0] + x_re[..., 1], x_re[..., 0] - x_re[..., 1]], axis=-1)
            o_im = np.stack([x_im[..., 0] + x_im[..., 1], x_im[..., 0] - x_im[..., 1]], axis=-1)
            re, im, flag = _requantize(o_re, o_im, shift)
            ovf[..., stage] = _frame_flag(flag, lead)
            re = re.reshape(lead + (n,))
            im = im.reshape(lead + (n,))
            continue

        quarter = span // 4
        x_re = re.reshape(lead + (n // span, 4, quarter))
        x_im = im.reshape(lead + (n // span, 4, quarter))

        # Two radix-2 layers with the -j folded in
        a0_re = x_re[..., 0, :] + x_re[..., 2, :]
        a0_im = x_im[..., 0, :] + x_im[..., 2, :]
        a1_re = x_re[..., 1, :] + x_re[..., 3, :]
        a1_im = x_im[..., 1, :] + x_im[..., 3, :]
        b0_re = x_re[..., 0, :] - x_re[..., 2, :]
        b0_im = x_im[..., 0, :] - x_im[..., 2, :]
        b1_re = x_re[..., 1, :] - x_re[..., 3, :]
        b1_im = x_im[..., 1, :] - x_im[..., 3, :]
        o_re = np.stack([a0_re + a1_re, a0_re - a1_re, b0_re + b1_im, b0_re - b1_im], axis=-2)
        o_im = np.stack([a0_im + a1_im, a0_im - a1_im, b0_im - b1_re, b0_im + b1_re], axis=-2)
        o_re, o_im, flag = _requantize(o_re, o_im, shift)

        # Twiddles after the requantization
        index = _twiddle_exponents(span) * (n // span)
        o_re, o_im, tw_flag = _twiddle_product(o_re, o_im, table_re[index], table_im[index])
        ovf[..., stage] = _frame_flag(flag | tw_flag, lead)
        re = o_re.reshape(lead + (n,))
        im = o_im.reshape(lead + (n,))

    return re, im, ovf


def ifft_dit_fixed(re, im, sched, n=2048, tables=None):
    """Inverse FFT without 1/N, bit-reversed in, natural out; returns (re, im, ovf[..., stages])."""
    re, im, n = _prepare(re, im, n)
    tables = tables or tables_module.load()
    table_re, table_im = tables.twiddle(n)
    stage_spans = spans(n)[::-1]
    shifts = schedule_shifts(sched, len(stage_spans))
    lead = re.shape[:-1]
    ovf = np.zeros(lead + (len(stage_spans),), dtype=bool)

    for stage, (span, shift) in enumerate(zip(stage_spans, shifts)):
        if span == 2:
            x_re = re.reshape(lead + (n // 2, 2))
            x_im = im.reshape(lead + (n // 2, 2))
            o_re = np.stack([x_re[..., 0] + x_re[..., 1], x_re[..., 0] - x_re[..., 1]], axis=-1)
            o_im = np.stack([x_im[..., 0] + x_im[..., 1], x_im[..., 0] - x_im[..., 1]], axis=-1)
            re, im, flag = _requantize(o_re, o_im, shift)
            ovf[..., stage] = _frame_flag(flag, lead)
            re = re.reshape(lead + (n,))
            im = im.reshape(lead + (n,))
            continue

        quarter = span // 4
        x_re = re.reshape(lead + (n // span, 4, quarter))
        x_im = im.reshape(lead + (n // span, 4, quarter))

        # Conjugate twiddles before the butterflies
        index = _twiddle_exponents(span) * (n // span)
        g_re, g_im, tw_flag = _twiddle_product(x_re, x_im, table_re[index], -table_im[index])

        e0_re = g_re[..., 0, :] + g_re[..., 1, :]
        e0_im = g_im[..., 0, :] + g_im[..., 1, :]
        e1_re = g_re[..., 0, :] - g_re[..., 1, :]
        e1_im = g_im[..., 0, :] - g_im[..., 1, :]
        f0_re = g_re[..., 2, :] + g_re[..., 3, :]
        f0_im = g_im[..., 2, :] + g_im[..., 3, :]
        f1_re = -(g_im[..., 2, :] - g_im[..., 3, :])
        f1_im = g_re[..., 2, :] - g_re[..., 3, :]
        o_re = np.stack([e0_re + f0_re, e1_re + f1_re, e0_re - f0_re, e1_re - f1_re], axis=-2)
        o_im = np.stack([e0_im + f0_im, e1_im + f1_im, e0_im - f0_im, e1_im - f1_im], axis=-2)
        o_re, o_im, flag = _requantize(o_re, o_im, shift)
        ovf[..., stage] = _frame_flag(flag | tw_flag, lead)
        re = o_re.reshape(lead + (n,))
        im = o_im.reshape(lead + (n,))

    return re, im, ovf


def _complex_input(re, im, n):
    x = np.asarray(re, dtype=np.complex128) if im is None else (
        np.asarray(re, dtype=np.float64) + 1j * np.asarray(im, dtype=np.float64))
    if n is None:
        n = x.shape[-1]
    if x.shape[-1] != n:
        raise ValueError("last axis is {}, expected {}".format(x.shape[-1], n))
    return x, n


def _scales(sched, stages):
    if sched is None:
        return [1.0] * stages
    return [2.0 ** -s for s in schedule_shifts(sched, stages)]


def fft_dif_float(re, im=None, sched=None, n=None):
    """Forward flow graph in complex128 with exact twiddles; bit-reversed out.

    With sched given, each stage is scaled by 2^-shift exactly, so the result
    is directly comparable with fft_dif_fixed.
    """
    x, n = _complex_input(re, im, n)
    stage_spans = spans(n)
    scales = _scales(sched, len(stage_spans))
    lead = x.shape[:-1]

    for span, scale in zip(stage_spans, scales):
        if span == 2:
            y = x.reshape(lead + (n // 2, 2))
            x = np.stack([y[..., 0] + y[..., 1], y[..., 0] - y[..., 1]], axis=-1).reshape(lead + (n,)) * scale
            continue
        quarter = span // 4
        y = x.reshape(lead + (n // span, 4, quarter))
        a0 = y[..., 0, :] + y[..., 2, :]
        a1 = y[..., 1, :] + y[..., 3, :]
        b0 = y[..., 0, :] - y[..., 2, :]
        b1 = y[..., 1, :] - y[..., 3, :]
        o = np.stack([a0 + a1, a0 - a1, b0 - 1j * b1, b0 + 1j * b1], axis=-2) * scale
        o = o * np.exp(-2j * np.pi * _twiddle_exponents(span) / span)
        x = o.reshape(lead + (n,))
    return x


def ifft_dit_float(re, im=None, sched=None, n=None):
    """Inverse flow graph in complex128 without 1/N; bit-reversed in, natural out."""
    x, n = _complex_input(re, im, n)
    stage_spans = spans(n)[::-1]
    scales = _scales(sched, len(stage_spans))
    lead = x.shape[:-1]

    for span, scale in zip(stage_spans, scales):
        if span == 2:
            y = x.reshape(lead + (n // 2, 2))
            x = np.stack([y[..., 0] + y[..., 1], y[..., 0] - y[..., 1]], axis=-1).reshape(lead + (n,)) * scale
            continue
        quarter = span // 4
        g = x.reshape(lead + (n // span, 4, quarter)) * np.exp(2j * np.pi * _twiddle_exponents(span) / span)
        e0 = g[..., 0, :] + g[..., 1, :]
        e1 = g[..., 0, :] - g[..., 1, :]
        f0 = g[..., 2, :] + g[..., 3, :]
        f1 = 1j * (g[..., 2, :] - g[..., 3, :])
        o = np.stack([e0 + f0, e1 + f1, e0 - f0, e1 - f1], axis=-2) * scale
        x = o.reshape(lead + (n,))
    return x


def bitrev_order(n):
    """Permutation p with p[r] = bitrev(r); out[p] puts bit-reversed output in natural order."""
    bits = n.bit_length() - 1
    r = np.arange(n)
    result = np.zeros_like(r)
    for bit in range(bits):
        result |= ((r >> bit) & 1) << (bits - 1 - bit)
    return result


def ovf_mask(ovf):
    """Pack a (..., stages) flag array into an integer mask, bit s = stage s."""
    ovf = np.asarray(ovf, dtype=np.int64)
    return (ovf << np.arange(ovf.shape[-1])).sum(axis=-1)
