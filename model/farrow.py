"""Farrow column arithmetic."""

import numpy as np

SAMPLE_MIN = -32
SAMPLE_MAX = 31
OUTPUT_MIN = -64
OUTPUT_MAX = 63

# 2731/1024 stands for 8/3, so a3 and a1 carry c3 and c1 in units of 1/16 LSB.
EIGHT_THIRDS_NUMERATOR = 2731
EIGHT_THIRDS_SHIFT = 10


def sub_filters(x0, x1, x2, x3):
    """Return a3, a2, a1, a0 in units of 1/16 of an input LSB."""
    n3 = -x0 + 3 * x1 - 3 * x2 + x3
    n2 = x0 - 2 * x1 + x2
    n1 = -2 * x0 - 3 * x1 + 6 * x2 - x3
    half = 1 << (EIGHT_THIRDS_SHIFT - 1)
    a3 = (n3 * EIGHT_THIRDS_NUMERATOR + half) >> EIGHT_THIRDS_SHIFT
    a1 = (n1 * EIGHT_THIRDS_NUMERATOR + half) >> EIGHT_THIRDS_SHIFT
    a2 = n2 * 8
    a0 = x1 * 16
    return a3, a2, a1, a0


def horner(a3, a2, a1, a0, m, mu_bits):
    """Return h1, h2, h3 of the three multiply-add stages."""
    half = 1 << (mu_bits - 1)
    h1 = a2 + ((a3 * m + half) >> mu_bits)
    h2 = a1 + ((h1 * m + half) >> mu_bits)
    h3 = a0 + ((h2 * m + half) >> mu_bits)
    return h1, h2, h3


def round_output(h3):
    """Round h3 to half-LSB units and saturate to 7 bits."""
    return np.clip((h3 + 4) >> 3, OUTPUT_MIN, OUTPUT_MAX)


def interpolate(x0, x1, x2, x3, m, mu_bits):
    """Interpolate between x1 and x2 at mu = m / 2**mu_bits.

    Works on Python ints and on signed numpy integer arrays alike, because
    >> on both is a floor shift.
    """
    a3, a2, a1, a0 = sub_filters(x0, x1, x2, x3)
    _, _, h3 = horner(a3, a2, a1, a0, m, mu_bits)
    y = round_output(h3)
    if isinstance(y, np.ndarray):
        return y
    return int(y)


def interpolate_stream(x, m, mu_bits):
    """Interpolate every window of a sample row.

    x has shape (..., n + 3). Output n of a row lies between x[n + 1] and
    x[n + 2], so the result has shape (..., n).
    """
    x = np.asarray(x, dtype=np.int64)
    count = x.shape[-1] - 3
    return interpolate(
        x[..., 0:count],
        x[..., 1:count + 1],
        x[..., 2:count + 2],
        x[..., 3:count + 3],
        np.int64(m),
        mu_bits,
    )


def lagrange(x0, x1, x2, x3, mu):
    """Return the real cubic Lagrange value in input LSB."""
    # Use the coefficients of the thesis on symbol timing recovery
    # evaluation (section 3.3.2), with C1 weighting x3 and C4 weighting x0.
    c1 = mu ** 3 / 6 - mu / 6
    c2 = -mu ** 3 / 2 + mu ** 2 / 2 + mu
    c3 = mu ** 3 / 2 - mu ** 2 - mu / 2 + 1
    c4 = -mu ** 3 / 6 + mu ** 2 / 2 - mu / 3
    return c4 * x0 + c3 * x1 + c2 * x2 + c1 * x3
