"""Cottontail-TR over a stream of ADC words."""

import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from . import detector, farrow
from .loop import LoopFilter, PhaseAccumulator

LANES = 8
CONVERTERS = 4
SAMPLES = 16
SAMPLE_BITS = 6
OUTPUT_BITS = 7
ADC_WORD_BITS = LANES * SAMPLES * SAMPLE_BITS
EQ_DATA_BITS = LANES * SAMPLES * OUTPUT_BITS
DESIGN_LATENCY = 16
DEFAULT_MU_BITS = 8
ROOT = Path(__file__).resolve().parent.parent


def configured_mu_bits():
    """Take MU_BITS from the RTL defines, or the planned 8 before they exist."""
    defines = ROOT / "rtl" / "tr_defines.vh"
    if defines.exists():
        found = re.search(r"`define\s+TR_MU_BITS\s+(\d+)", defines.read_text())
        if found:
            return int(found.group(1))
    return DEFAULT_MU_BITS


@dataclass
class Result:
    """Per-word record of a run, index w = word counted from the first read."""

    mu_bits: int
    latency: int
    mu: np.ndarray
    phase: np.ndarray
    increment: np.ndarray
    skip: np.ndarray
    stuff: np.ndarray
    step_marker: np.ndarray
    parity: np.ndarray
    samples: np.ndarray
    partial: np.ndarray
    error: np.ndarray
    loop_output: np.ndarray
    integrator: np.ndarray
    freq_err: np.ndarray

    @property
    def words(self):
        return len(self.mu)

    def trace_word(self, w):
        """Return the loop trace entry written with mu(c0 + w)."""
        return (
            int(self.mu[w])
            | ((int(self.increment[w]) & 0xFFFF) << 10)
            | (int(self.skip[w]) << 26)
            | (int(self.stuff[w]) << 27)
            | (int(self.step_marker[w]) << 28)
        )

    def eq_data(self, w):
        return pack_samples(self.samples[w], OUTPUT_BITS)


def pack_samples(lanes, bits):
    """Pack lane-major samples, lane 0 sample 0 in the lowest bits."""
    value = 0
    mask = (1 << bits) - 1
    position = 0
    for lane in lanes:
        for sample in lane:
            value |= (int(sample) & mask) << position
            position += bits
    return value


def converter_window(stimulus, t):
    """Return the 35-sample rows that feed converter c's 32 columns in word t.

    Lane 2c holds slot 0 and lane 2c+1 slot 1 of the same nanosecond, and the
    odd lane borrows x[16..18] from the even lane's next word. The stream is
    repeated when t + 1 runs past its end, as the testbench feeds it.
    """
    word = stimulus[t % len(stimulus)]
    following = stimulus[(t + 1) % len(stimulus)]
    rows = np.empty((CONVERTERS, 2 * SAMPLES + 3), dtype=np.int64)
    for c in range(CONVERTERS):
        rows[c, :SAMPLES] = word[2 * c]
        rows[c, SAMPLES:2 * SAMPLES] = word[2 * c + 1]
        rows[c, 2 * SAMPLES:] = following[2 * c, :3]
    return rows


def interpolate_word(stimulus, t, m, mu_bits):
    """Return the 16 interpolated samples of every lane, shape (8, 16)."""
    converter_samples = farrow.interpolate_stream(converter_window(stimulus, t), m, mu_bits)
    return converter_samples.reshape(LANES, SAMPLES)


def lane_partials(samples, previous_samples, parity, previous_parity):
    """Return err_partial of the eight lanes for one word.

    The odd lane's previous slot is the even lane's word of the same cycle.
    The even lane's previous slot is the odd lane's word of the cycle before,
    carried with that word's parity.
    """
    partials = np.zeros(LANES, dtype=np.int64)
    for c in range(CONVERTERS):
        even, odd = 2 * c, 2 * c + 1
        partials[even] = detector.lane_partial(
            samples[even], previous_samples[odd, 14:16], parity, previous_parity
        )
        partials[odd] = detector.lane_partial(
            samples[odd], samples[even, 14:16], parity, parity
        )
    return partials


def check_stimulus(stimulus):
    stimulus = np.asarray(stimulus, dtype=np.int64)
    if stimulus.ndim != 3 or stimulus.shape[1:] != (LANES, SAMPLES):
        raise ValueError(f"stimulus shape {stimulus.shape} is not (words, 8, 16)")
    if stimulus.min() < farrow.SAMPLE_MIN or stimulus.max() > farrow.SAMPLE_MAX:
        raise ValueError("stimulus sample outside the 6-bit range")
    return stimulus


class Block:
    """Loop state between words, for runs that choose their stimulus as they go.

    A word's mu is issued before its samples are known, and the accumulator
    may run one word ahead of the detector.
    """

    def __init__(self, gains, mu_bits=DEFAULT_MU_BITS, latency=DESIGN_LATENCY):
        if latency < 3:
            raise ValueError("latency must be at least 3")
        self.mu_bits = mu_bits
        self.latency = latency
        self.accumulator = PhaseAccumulator(mu_bits)
        self.loop_filter = LoopFilter(gains)
        self.records = {name: [] for name in RECORDS}

    @property
    def issued(self):
        return len(self.records["mu"])

    @property
    def detected(self):
        return len(self.records["error"])

    def mu_of(self, w):
        return self.records["mu"][w]

    def issue(self, step=None):
        """Update the accumulator and issue the mu of the next word."""
        records = self.records
        w = self.issued
        delay = self.latency - 1
        v = records["loop_output"][w - delay] if w >= delay else 0
        increment = v + (step or 0)
        skip, stuff = self.accumulator.update(increment)
        previous_parity = records["parity"][-1] if w else 0

        records["mu"].append(self.accumulator.mu)
        records["phase"].append(self.accumulator.phase)
        records["increment"].append(increment)
        records["skip"].append(skip)
        records["stuff"].append(stuff)
        records["step_marker"].append(step is not None)
        records["parity"].append(previous_parity ^ int(skip or stuff))

    def partials(self, samples, w, previous_samples=None):
        """Return word w's lane partials, with word w - 1's samples if given."""
        parity = self.records["parity"]
        if previous_samples is None:
            previous_samples = self.records["samples"][w - 1] if w else ZERO_WORD
        return lane_partials(samples, previous_samples, parity[w], parity[w - 1] if w else 0)

    def detect(self, samples):
        """Take the samples of the oldest undetected word and update the loop filter."""
        w = self.detected
        partials = self.partials(samples, w)

        # Mask word 0, whose even-lane boundary terms see the empty pipeline.
        error = int(partials.sum()) if w > 0 else 0
        loop_output, freq_err = self.loop_filter.update(error)

        records = self.records
        records["samples"].append(samples)
        records["partial"].append(partials)
        records["error"].append(error)
        records["loop_output"].append(loop_output)
        records["integrator"].append(self.loop_filter.integrator)
        records["freq_err"].append(freq_err)

    def result(self):
        arrays = {name: np.array(values) for name, values in self.records.items()}
        words = self.detected
        arrays = {name: values[:words] for name, values in arrays.items()}
        return Result(mu_bits=self.mu_bits, latency=self.latency, **arrays)


ZERO_WORD = np.zeros((LANES, SAMPLES), dtype=np.int64)

RECORDS = (
    "mu", "phase", "increment", "skip", "stuff", "step_marker", "parity",
    "samples", "partial", "error", "loop_output", "integrator", "freq_err",
)


def run(stimulus, gains, words=None, steps=None, mu_bits=DEFAULT_MU_BITS,
        latency=DESIGN_LATENCY):
    """Run the closed loop from a core reset over the given ADC words.

    stimulus has shape (words, 8, 16). steps maps a word index to the STEP
    value added in the update that issues that word's mu. latency is the
    number of cycles from a mu to the last update it changes, so word w's
    loop output reaches the update of word w + latency - 1.
    """
    stimulus = check_stimulus(stimulus)
    words = len(stimulus) if words is None else words
    steps = steps or {}
    block = Block(gains, mu_bits, latency)
    for w in range(words):
        block.issue(steps.get(w))
        block.detect(interpolate_word(stimulus, w, block.mu_of(w), mu_bits))
    return block.result()
