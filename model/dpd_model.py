# ----------------------------------------------------------------------------
# dpd_model.py : bit-exact reference model of the engine
# ----------------------------------------------------------------------------
import numpy as np


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------
def round14(v):
    return (v + (1 << 13)) >> 14


def round15(v):
    return (v + (1 << 14)) >> 15


def sat16(v):
    return np.clip(v, -32768, 32767)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_iq(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def unpack_iq(word):
    return to_signed(int(word) >> 16, 16), to_signed(int(word), 16)


def pack_words(parts):
    """Complex int array (..., 2) -> 32-bit words."""
    parts = np.asarray(parts, dtype=np.int64)
    return ((parts[..., 0] & 0xFFFF) << 16) | (parts[..., 1] & 0xFFFF)


def unpack_words(words):
    words = np.asarray(words, dtype=np.int64)
    re = ((words >> 16) & 0xFFFF).astype(np.int64)
    im = (words & 0xFFFF).astype(np.int64)
    re = np.where(re >= 32768, re - 65536, re)
    im = np.where(im >= 32768, im - 65536, im)
    return np.stack([re, im], axis=-1)


def cmul(a, b):
    """Exact complex product per part of int arrays (..., 2)."""
    re = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    im = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([re, im], axis=-1)


def isqrt_floor(s):
    s = np.asarray(s, dtype=np.int64)
    r = np.floor(np.sqrt(s.astype(np.float64))).astype(np.int64)
    r = np.where(r * r > s, r - 1, r)
    r = np.where((r + 1) * (r + 1) <= s, r + 1, r)
    return r


def envelope(x):
    """Rounded magnitude of Q1.15 complex samples, U1.15."""
    x = np.asarray(x, dtype=np.int64)
    s = x[..., 0] * x[..., 0] + x[..., 1] * x[..., 1]
    r = isqrt_floor(s)
    return r + (s - r * r > r).astype(np.int64)


def identity_set(branches):
    coefs = np.zeros((2 * branches, 2), dtype=np.int64)
    coefs[0, 0] = 1 << 14
    return coefs


def delay(x, d):
    """Delay along axis 0 by d samples, zero filled."""
    out = np.zeros_like(x)
    if d < len(x):
        out[d:] = x[:len(x) - d]
    return out


# ----------------------------------------------------------------------------
# Actuator
# ----------------------------------------------------------------------------
def actuator(samples, coefs, branches):
    """Lane output y for samples x (N, 2) in Q1.15.

    coefs is one set (2B, 2) in Q2.14, or one set per output sample
    (N, 2B, 2), the set in force for y[n] in every branch.
    """
    x = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    coefs = np.asarray(coefs, dtype=np.int64)
    if coefs.ndim == 2:
        coefs = np.broadcast_to(coefs, (len(x),) + coefs.shape)
    e = envelope(x)

    acc = np.zeros_like(x)
    for m in range(branches):
        x_m = delay(x, 2 * m)
        e_m = delay(e, 2 * m)
        u = cmul(x_m, coefs[:, 2 * m])
        v = round14(cmul(x_m, coefs[:, 2 * m + 1]))
        w = v * e_m[:, None]
        acc = acc + 2 * u + w
    return sat16(round15(acc))
