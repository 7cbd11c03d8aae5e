# Spec arithmetic for the model tests

from fractions import Fraction

import numpy as np

TWIDDLE_ONE = 65536
SLOT_MIX_SHIFT = 21
CHAN_FIR_SHIFT = 8
CODE_PRODUCT_SHIFT = 17

FORWARD_SPANS = {64: (64, 16, 4), 2048: (2048, 512, 128, 32, 8, 2)}
INVERSE_SPANS = {2048: (2, 8, 32, 128, 512, 2048)}

# Channel rate and resampler step per band
CHANNEL_RATE = {"L1": 562.5e3, "L2": 437.5e3}
RESAMPLE_STEP = {"L1": 1125, "L2": 875}
EPOCH_SAMPLES = {"L1": 36_000, "L2": 28_000}


def exact_rnd(x, s):
    return round(Fraction(int(x), 1 << s))


def exact_rnd_away(x, s):
    value = Fraction(abs(int(x)), 1 << s)
    magnitude = int(value + Fraction(1, 2))
    return magnitude if x >= 0 else -magnitude


def rnd(x, s):
    x = np.asarray(x, dtype=np.int64)
    if s == 0:
        return x.copy()
    quotient = x >> s
    remainder = x - (quotient << s)
    half = np.int64(1) << (s - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up.astype(np.int64)


def sat(x, n):
    low, high = -(1 << (n - 1)), (1 << (n - 1)) - 1
    x = np.asarray(x, dtype=np.int64)
    return np.clip(x, low, high), bool(np.any((x < low) | (x > high)))


def requant(x, s, n):
    return sat(rnd(x, s), n)


def bitrev(i, bits):
    i = np.asarray(i, dtype=np.int64)
    out = np.zeros_like(i)
    for bit in range(bits):
        out |= ((i >> bit) & 1) << (bits - 1 - bit)
    return out


def stage_shifts(sched, stages):
    return [min((int(sched) >> (2 * stage)) & 3, 2) for stage in range(stages)]


def twiddle_table(n):
    angle = 2 * np.pi * np.arange(n) / n
    re = np.round(TWIDDLE_ONE * np.cos(angle)).astype(np.int64)
    im = np.round(-TWIDDLE_ONE * np.sin(angle)).astype(np.int64)
    return re, im


def twiddle_product(x_re, x_im, w_re, w_im):
    y_re, flag_re = requant(x_re * w_re - x_im * w_im, 16, 18)
    y_im, flag_im = requant(x_re * w_im + x_im * w_re, 16, 18)
    return y_re, y_im, flag_re or flag_im


def _quarters(values, span):
    blocks = values.reshape(values.shape[:-1] + (-1, span))
    quarter = span // 4
    return [blocks[..., q * quarter:(q + 1) * quarter] for q in range(4)]


def _twiddle_quarters(re_parts, im_parts, span, n, conjugate):
    table_re, table_im = twiddle_table(n)
    quarter = span // 4
    offset = np.arange(1, quarter)
    flag = False
    if quarter == 1:
        return flag

    # offset 0 is W^0, which the hardware skips
    for q, r in enumerate((0, 2, 1, 3)):
        if r == 0:
            continue
        index = offset * r * (n // span)
        w_re = table_re[index]
        w_im = -table_im[index] if conjugate else table_im[index]
        y_re, y_im, clipped = twiddle_product(re_parts[q][..., 1:], im_parts[q][..., 1:], w_re, w_im)
        re_parts[q] = np.concatenate([re_parts[q][..., :1], y_re], axis=-1)
        im_parts[q] = np.concatenate([im_parts[q][..., :1], y_im], axis=-1)
        flag |= clipped
    return flag


def _requant_stage(parts, shift):
    flag = False
    out = []
    for part in parts:
        value, clipped = requant(part, shift, 18)
        out.append(value)
        flag |= clipped
    return out, flag


def fft_dif_spec(re, im, sched, n):
    """Forward DIF FFT as written in the spec; output bit-reversed, flags per stage."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    spans = FORWARD_SPANS[n]
    shifts = stage_shifts(sched, len(spans))
    flags = []
    for span, shift in zip(spans, shifts):
        blocks_re = re.reshape(re.shape[:-1] + (-1, span))
        blocks_im = im.reshape(im.shape[:-1] + (-1, span))
        if span == 2:
            out, flag = _requant_stage(
                [blocks_re[..., 0] + blocks_re[..., 1], blocks_re[..., 0] - blocks_re[..., 1],
                 blocks_im[..., 0] + blocks_im[..., 1], blocks_im[..., 0] - blocks_im[..., 1]], shift)
            blocks_re = np.stack(out[:2], axis=-1)
            blocks_im = np.stack(out[2:], axis=-1)
        else:
            x_re = _quarters(re, span)
            x_im = _quarters(im, span)

            # butterflies
            a0_re, a0_im = x_re[0] + x_re[2], x_im[0] + x_im[2]
            a1_re, a1_im = x_re[1] + x_re[3], x_im[1] + x_im[3]
            b0_re, b0_im = x_re[0] - x_re[2], x_im[0] - x_im[2]
            b1_re, b1_im = x_re[1] - x_re[3], x_im[1] - x_im[3]
            out_re = [a0_re + a1_re, a0_re - a1_re, b0_re + b1_im, b0_re - b1_im]
            out_im = [a0_im + a1_im, a0_im - a1_im, b0_im - b1_re, b0_im + b1_re]

            # requantize, then twiddles
            out_re, flag_re = _requant_stage(out_re, shift)
            out_im, flag_im = _requant_stage(out_im, shift)
            flag = flag_re or flag_im
            flag |= _twiddle_quarters(out_re, out_im, span, n, conjugate=False)
            blocks_re = np.concatenate(out_re, axis=-1)
            blocks_im = np.concatenate(out_im, axis=-1)
        re = blocks_re.reshape(re.shape)
        im = blocks_im.reshape(im.shape)
        flags.append(flag)
    return re, im, flags


def ifft_dit_spec(re, im, sched, n):
    """Inverse DIT FFT as written in the spec; bit-reversed in, natural out."""
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    spans = INVERSE_SPANS[n]
    shifts = stage_shifts(sched, len(spans))
    flags = []
    for span, shift in zip(spans, shifts):
        blocks_re = re.reshape(re.shape[:-1] + (-1, span))
        blocks_im = im.reshape(im.shape[:-1] + (-1, span))
        if span == 2:
            out, flag = _requant_stage(
                [blocks_re[..., 0] + blocks_re[..., 1], blocks_re[..., 0] - blocks_re[..., 1],
                 blocks_im[..., 0] + blocks_im[..., 1], blocks_im[..., 0] - blocks_im[..., 1]], shift)
            blocks_re = np.stack(out[:2], axis=-1)
            blocks_im = np.stack(out[2:], axis=-1)
        else:
            g_re = [part.copy() for part in _quarters(re, span)]
            g_im = [part.copy() for part in _quarters(im, span)]

            # twiddles, then butterflies
            flag = _twiddle_quarters(g_re, g_im, span, n, conjugate=True)
            e0_re, e0_im = g_re[0] + g_re[1], g_im[0] + g_im[1]
            e1_re, e1_im = g_re[0] - g_re[1], g_im[0] - g_im[1]
            f0_re, f0_im = g_re[2] + g_re[3], g_im[2] + g_im[3]
            f1_re, f1_im = -(g_im[2] - g_im[3]), g_re[2] - g_re[3]
            out_re = [e0_re + f0_re, e1_re + f1_re, e0_re - f0_re, e1_re - f1_re]
            out_im = [e0_im + f0_im, e1_im + f1_im, e0_im - f0_im, e1_im - f1_im]

            out_re, flag_re = _requant_stage(out_re, shift)
            out_im, flag_im = _requant_stage(out_im, shift)
            flag = flag or flag_re or flag_im
            blocks_re = np.concatenate(out_re, axis=-1)
            blocks_im = np.concatenate(out_im, axis=-1)
        re = blocks_re.reshape(re.shape)
        im = blocks_im.reshape(im.shape)
        flags.append(flag)
    return re, im, flags


def fft_rounding_variance(n, sched, input_power, inverse=False):
    """Predicted error variance per part of the fixed FFT against the exact FFT scaled by 2^-total.

    Sources, all treated as white and independent:
      stage requantization by sh: (4^sh + 2) / (12 4^sh) for sh > 0 (ties to even
        give 1/8 at sh = 1 and 3/32 at sh = 2), none at sh = 0
      twiddle product rounding by 16: 1/12 on the 3 (Q - 1) / (4 Q) non-trivial elements
      twiddle coefficient rounding: |x|^2 / (12 * 65536^2) per part on those elements
    Each error is carried to the output by the power gain of the later stages
    (4 per radix-2^2 stage, 2 per radix-2 stage, over 4^sh).
    """
    spans = INVERSE_SPANS[n] if inverse else FORWARD_SPANS[n]
    shifts = stage_shifts(sched, len(spans))
    gains = [(2 if span == 2 else 4) / 4 ** shift for span, shift in zip(spans, shifts)]

    def carried(after_stage):
        return float(np.prod(gains[after_stage + 1:]))

    def requant_variance(shift):
        return 0.0 if shift == 0 else (4 ** shift + 2) / (12 * 4 ** shift)

    total = 0.0
    power = input_power
    for stage, (span, shift) in enumerate(zip(spans, shifts)):
        fraction = 0.0 if span <= 4 else 3 * (span / 4 - 1) / span
        if inverse:
            twiddle_noise = fraction * (1 / 12 + power / (12 * TWIDDLE_ONE ** 2))
            total += twiddle_noise * gains[stage] * carried(stage)
            power *= gains[stage]
            total += requant_variance(shift) * carried(stage)
        else:
            power *= gains[stage]
            twiddle_noise = fraction * (1 / 12 + power / (12 * TWIDDLE_ONE ** 2))
            total += (requant_variance(shift) + twiddle_noise) * carried(stage)
    return total


def total_shift(sched, stages):
    return sum(stage_shifts(sched, stages))


def nco_tables(amplitude):
    angle = 2 * np.pi * (np.arange(1024) + 0.5) / 1024
    return (np.round(amplitude * np.cos(angle)).astype(np.int64),
            np.round(amplitude * np.sin(angle)).astype(np.int64))


def slot_mix(z_re, z_im, freq, phase):
    """Slot NCO mixer; returns w for n = 0 .. len(z) - 1 and the saturation flag."""
    cos_t, sin_t = nco_tables(131071)
    n = np.arange(len(z_re), dtype=np.int64)
    phi = (int(phase) + (int(freq) % (1 << 32)) * n) % (1 << 32)
    address = phi >> 22
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    w_re, flag_re = requant(z_re * cos_t[address] + z_im * sin_t[address], SLOT_MIX_SHIFT, 14)
    w_im, flag_im = requant(z_im * cos_t[address] - z_re * sin_t[address], SLOT_MIX_SHIFT, 14)
    return w_re, w_im, flag_re or flag_im


def farrow_part(x_m1, x_0, x_1, x_2, mu):
    c1 = x_1 - x_m1
    c2 = 2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2
    c3 = -x_m1 + 3 * x_0 - 3 * x_1 + x_2
    t3 = rnd(c3 * mu, 12)
    t2 = rnd((c2 + t3) * mu, 12)
    t1 = rnd((c1 + t2) * mu, 12)
    return sat(rnd(2 * x_0 + t1, 1), 14)


def resample_positions(band, delay, j0, count):
    position = np.arange(j0, j0 + count, dtype=np.int64) * RESAMPLE_STEP[band] + int(delay)
    return position >> 12, position & 4095


def taps(w, n0):
    padded = np.concatenate([np.zeros(1, dtype=np.int64), np.asarray(w, dtype=np.int64)])
    return [padded[n0 + offset + 1] for offset in (-1, 0, 1, 2)]


def slot_spec(z_re, z_im, band, freq, phase, delay, j0, count):
    """Mixer and Farrow resampler exactly as in the spec."""
    w_re, w_im, mix_flag = slot_mix(z_re, z_im, freq, phase)
    n0, mu = resample_positions(band, delay, j0, count)
    y_re, flag_re = farrow_part(*taps(w_re, n0), mu)
    y_im, flag_im = farrow_part(*taps(w_im, n0), mu)
    return y_re, y_im, w_re, w_im, mix_flag, flag_re or flag_im


def keys_weights(mu):
    """Catmull-Rom (Keys, a = -1/2) weights of taps n0-1 .. n0+2 at fraction mu in [0, 1)."""
    a = -0.5

    def kernel(d):
        d = np.abs(d)
        inner = (a + 2) * d ** 3 - (a + 3) * d ** 2 + 1
        outer = a * d ** 3 - 5 * a * d ** 2 + 8 * a * d - 4 * a
        return np.where(d <= 1, inner, np.where(d < 2, outer, 0.0))

    return [kernel(mu + 1), kernel(mu), kernel(1 - mu), kernel(2 - mu)]


def glonass_code():
    """511 chips from the 9-stage register of 1 + x^5 + x^9, all ones, read at stage 7."""
    register = [1] * 9
    chips = []
    for _ in range(511):
        chips.append(register[6])
        feedback = register[4] ^ register[8]
        register = [feedback] + register[:8]
    return np.array(chips, dtype=np.int64)


def code_samples():
    chips = glonass_code()
    t = np.arange(2048)
    return 1 - 2 * chips[(t * 511) // 2048]


def pnr_db(peak, noise_sum, num_bins):
    return 10 * np.log10(peak * num_bins * 2048 / noise_sum)


def code_spectrum_bitrev():
    exact = np.fft.fft(code_samples().astype(float))
    scale = 131071 / max(np.abs(exact.real).max(), np.abs(exact.imag).max())
    natural = np.round(exact * scale)
    order = bitrev(np.arange(2048), 11)
    return natural.real[order].astype(np.int64), natural.imag[order].astype(np.int64)


def spec_channelize(x_re, x_im, h, sched):
    """Polyphase branches, requantization and FFT64; natural bin order."""
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    blocks = len(x_re) // 64
    padded_re = np.concatenate([np.zeros(448, dtype=np.int64), x_re[:64 * blocks]])
    padded_im = np.concatenate([np.zeros(448, dtype=np.int64), x_im[:64 * blocks]])
    m = np.arange(blocks)[:, None]
    branch = np.arange(64)[None, :]
    v_re = np.zeros((blocks, 64), dtype=np.int64)
    v_im = np.zeros((blocks, 64), dtype=np.int64)
    for t in range(8):
        index = 64 * m + 63 - 64 * t - branch + 448
        v_re += h[64 * t + branch] * padded_re[index]
        v_im += h[64 * t + branch] * padded_im[index]
    u_re = rnd(v_re, CHAN_FIR_SHIFT)
    u_im = rnd(v_im, CHAN_FIR_SHIFT)
    re, im, flags = fft_dif_spec(u_re, u_im, sched, 64)
    order = bitrev(np.arange(64), 6)
    natural_re = np.empty_like(re)
    natural_im = np.empty_like(im)
    natural_re[:, order] = re
    natural_im[:, order] = im
    return natural_re, natural_im, flags


def spec_correlate(s_re, s_im, num_bins, dop_first, dop_step, sched_fwd, sched_inv, pow_shift):
    """Doppler mixer, FFTs, code product, power, accumulation and peak search of one snapshot."""
    s_re = np.asarray(s_re, dtype=np.int64)
    s_im = np.asarray(s_im, dtype=np.int64)
    dcos, dsin = nco_tables(8191)
    code_re, code_im = code_spectrum_bitrev()
    n = np.arange(6144, dtype=np.int64)
    bins = np.arange(num_bins, dtype=np.int64)
    increment = (int(dop_first) + bins * int(dop_step)) % (1 << 32)
    address = ((increment[:, None] * n[None, :]) % (1 << 32)) >> 22

    # Doppler mixer, exact
    d_re = s_re * dcos[address] + s_im * dsin[address]
    d_im = s_im * dcos[address] - s_re * dsin[address]
    frames_re = d_re.reshape(num_bins, 3, 2048)
    frames_im = d_im.reshape(num_bins, 3, 2048)

    x_re, x_im, fwd_flags = fft_dif_spec(frames_re, frames_im, sched_fwd, 2048)
    y_re, flag_re = requant(x_re * code_re + x_im * code_im, CODE_PRODUCT_SHIFT, 18)
    y_im, flag_im = requant(x_im * code_re - x_re * code_im, CODE_PRODUCT_SHIFT, 18)
    t_re, t_im, inv_flags = ifft_dit_spec(y_re, y_im, sched_inv, 2048)

    power = rnd(t_re * t_re + t_im * t_im, pow_shift)
    power_flag = bool(np.any(power > (1 << 24) - 1))
    power = np.minimum(power, (1 << 24) - 1)
    accumulated = power.sum(axis=1)
    flat = accumulated.reshape(-1)
    best = int(np.argmax(flat))
    return {
        "peak": int(flat[best]), "phase": best % 2048, "bin": best // 2048,
        "noise": int(sum(int(value) for value in flat)),
        "fwd": fwd_flags, "inv": inv_flags, "code": flag_re or flag_im, "power": power_flag,
    }
