"""Fixed-point primitives."""

import numpy as np


def _is_scalar(x):
    return np.ndim(x) == 0 and not isinstance(x, np.ndarray)


def rnd(x, s):
    """Arithmetic right shift by s with round to nearest, ties to even."""
    if s < 0:
        raise ValueError("negative shift")
    if s == 0:
        return int(x) if _is_scalar(x) else np.asarray(x, dtype=np.int64).copy()
    if _is_scalar(x):
        x = int(x)
        q = x >> s
        r = x - (q << s)
        half = 1 << (s - 1)
        return q + (1 if (r > half or (r == half and q & 1)) else 0)
    x = np.asarray(x, dtype=np.int64)
    q = x >> s
    r = x - (q << s)
    half = np.int64(1) << (s - 1)
    up = (r > half) | ((r == half) & ((q & 1) == 1))
    return q + up.astype(np.int64)


def rnd_away(x, s):
    """Arithmetic right shift by s with round to nearest, ties away from zero."""
    if s < 0:
        raise ValueError("negative shift")
    if s == 0:
        return int(x) if _is_scalar(x) else np.asarray(x, dtype=np.int64).copy()
    half = 1 << (s - 1)
    if _is_scalar(x):
        x = int(x)
        return (x + half) >> s if x >= 0 else -((-x + half) >> s)
    x = np.asarray(x, dtype=np.int64)
    magnitude = (np.abs(x) + half) >> s
    return np.where(x >= 0, magnitude, -magnitude)


def sat(x, n):
    """Clip to s<n>; returns (value, clipped) elementwise."""
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if _is_scalar(x):
        x = int(x)
        y = min(max(x, low), high)
        return y, y != x
    x = np.asarray(x, dtype=np.int64)
    y = np.clip(x, low, high)
    return y, y != x


def usat(x, n):
    """Clip to u<n>; returns (value, clipped) elementwise."""
    high = (1 << n) - 1
    if _is_scalar(x):
        x = int(x)
        y = min(max(x, 0), high)
        return y, y != x
    x = np.asarray(x, dtype=np.int64)
    y = np.clip(x, 0, high)
    return y, y != x


def requant(x, s, n):
    """sat(rnd(x, s), n)."""
    return sat(rnd(x, s), n)


def bitrev(i, bits):
    """Reverse the low <bits> bits of i."""
    if _is_scalar(i):
        i = int(i)
        result = 0
        for _ in range(bits):
            result = (result << 1) | (i & 1)
            i >>= 1
        return result
    i = np.asarray(i, dtype=np.int64)
    result = np.zeros_like(i)
    for bit in range(bits):
        result |= ((i >> bit) & 1) << (bits - 1 - bit)
    return result
