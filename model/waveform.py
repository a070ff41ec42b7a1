"""Synthetic 16QAM test signal."""

import numpy as np

from .cottontail import CONVERTERS, LANES, SAMPLES
from .farrow import SAMPLE_MAX, SAMPLE_MIN

LEVELS = np.array([-3, -1, 1, 3])


def raised_cosine(t, rolloff):
    """Return the raised-cosine pulse at t symbol periods."""
    t = np.asarray(t, dtype=float)
    pulse = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shaped = pulse * np.cos(np.pi * rolloff * t) / safe
    limit = np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, shaped)


def symbols(indices, seed, period=None, alternating=False):
    """Return 4-level symbols of the four converters (XI, XQ, YI, YQ).

    With a period, random symbol j repeats every period symbols, so a period
    of 16 gives the same ADC word in every cycle. Alternating symbols keep a
    random magnitude but change sign every symbol, which gives the detector
    its largest output.
    """
    indices = np.asarray(indices)
    rng = np.random.default_rng(seed)
    if period is not None:
        pattern = rng.choice(LEVELS, size=(CONVERTERS, period))
        return pattern[:, indices % period]

    drawn = rng.choice(LEVELS, size=(CONVERTERS, len(indices)))
    if alternating:
        return np.abs(drawn) * np.where(indices % 2 == 0, 1, -1)
    return drawn


def converter_streams(words, seed, timing_offset=0.0, frequency_offset=0.0,
                      rolloff=0.3, scale=7.0, span=16, period=None, alternating=False):
    """Sample the shaped symbol streams at two samples a symbol.

    timing_offset is in symbol periods. frequency_offset is the relative
    excess of the ADC sample rate, so a positive value gives more than two
    samples a symbol. The result has shape (4, 32 * words) in 6-bit LSB.
    """
    count = 2 * SAMPLES * words
    n = np.arange(count)
    times = n / (2.0 * (1.0 + frequency_offset)) + timing_offset
    first = int(np.floor(times.min())) - span
    last = int(np.ceil(times.max())) + span
    drawn = symbols(np.arange(first, last + 1), seed, period, alternating)

    streams = np.zeros((CONVERTERS, count))
    for offset in range(-span, span + 1):
        nearest = np.floor(times).astype(int) + offset
        weight = raised_cosine(times - nearest, rolloff)
        streams += weight * drawn[:, nearest - first]
    return streams * scale


def quantize(streams):
    return np.clip(np.round(streams), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def to_lane_words(samples):
    """Split converter streams into ADC words, shape (words, 8, 16)."""
    converters, count = samples.shape
    words = count // (2 * SAMPLES)
    shaped = samples[:, :words * 2 * SAMPLES].reshape(converters, words, 2, SAMPLES)
    return shaped.transpose(1, 0, 2, 3).reshape(words, LANES, SAMPLES)


def synthesize(words, seed, **options):
    """Return quantized ADC words of the synthetic signal."""
    return to_lane_words(quantize(converter_streams(words, seed, **options)))
