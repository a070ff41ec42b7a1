"""Loop latency from the trace of a phase step."""

import numpy as np

from . import cottontail
from .loop import LoopFilter

PLATEAU = 8


def steady_word(result):
    """Return the first word after which mu and the increment never change."""
    moving = np.nonzero((result.increment != 0) | (result.mu != result.mu[-1]))[0]
    return int(moving[-1]) + 1 if len(moving) else 0


def trace_rows(result, marker, first_offset, rows):
    """Return the trace words from marker + first_offset on."""
    return [result.trace_word(marker + first_offset + r) for r in range(rows)]


def step_response(stimulus, gains, step, latency, warmup, rows, first_offset=-2,
                  mu_bits=cottontail.DEFAULT_MU_BITS):
    """Run the closed loop with a hypothetical latency and step it once settled.

    Return the trace rows around the step and the result of the run.
    """
    settled = cottontail.run(stimulus, gains, words=warmup, mu_bits=mu_bits, latency=latency)
    marker = steady_word(settled) + 2 * latency
    if marker >= warmup:
        raise ValueError(f"loop with latency {latency} has not settled in {warmup} words")

    words = marker + first_offset + rows
    result = cottontail.run(stimulus, gains, words=words, steps={marker: step},
                            mu_bits=mu_bits, latency=latency)
    return trace_rows(result, marker, first_offset, rows), result, marker


def unpack_trace(word):
    """Split a trace word into mu, increment, skip, stuff and step marker."""
    increment = (word >> 10) & 0xFFFF
    if increment & 0x8000:
        increment -= 0x10000
    return {
        "mu": word & 0x3FF,
        "increment": increment,
        "skip": (word >> 26) & 1,
        "stuff": (word >> 27) & 1,
        "marker": (word >> 28) & 1,
    }


def measured_latency(trace, plateau=PLATEAU):
    """Count the latency from trace words the way the testbench does.

    The count runs from the marker entry to the last entry of the first burst
    of increment changes, where a burst ends at plateau equal increments.
    Return None when the trace holds no marker or no complete burst.
    """
    fields = [unpack_trace(word) for word in trace]
    markers = [i for i, f in enumerate(fields) if f["marker"]]
    if len(markers) != 1:
        return None
    marker = markers[0]

    last_change = None
    equal = 0
    for i in range(marker + 2, len(fields)):
        if fields[i]["increment"] != fields[i - 1]["increment"]:
            last_change = i
            equal = 0
        elif last_change is not None:
            equal += 1
            if equal >= plateau:
                return last_change - marker
    return None


def predicted_increments(stimulus, gains, mu, parity, latency,
                         mu_bits=cottontail.DEFAULT_MU_BITS):
    """Return the increments that a recorded mu sequence gives for a latency.

    mu and parity are per word, as issued, with word 0 the first read. The
    loop is opened here: each word's error comes from the recorded mu, and
    its loop output is placed latency - 1 updates later. Entries whose error
    lies before word 0 are returned as 0.
    """
    stimulus = cottontail.check_stimulus(stimulus)
    loop_filter = LoopFilter(gains)
    outputs = np.zeros(len(mu), dtype=np.int64)
    previous_samples = np.zeros((cottontail.LANES, cottontail.SAMPLES), dtype=np.int64)
    previous_parity = 0

    for w in range(len(mu)):
        samples = cottontail.interpolate_word(stimulus, w, int(mu[w]), mu_bits)
        partials = cottontail.lane_partials(samples, previous_samples, int(parity[w]),
                                            previous_parity)
        error = int(partials.sum()) if w > 0 else 0
        outputs[w], _ = loop_filter.update(error)
        previous_samples = samples
        previous_parity = int(parity[w])

    delay = latency - 1
    increments = np.zeros(len(mu), dtype=np.int64)
    increments[delay:] = outputs[:len(mu) - delay]
    return increments
