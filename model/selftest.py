"""Reference model self-test."""

import sys
import time

import numpy as np

from . import cottontail, detector, farrow, latency, waveform
from .loop import Gains

MU_BITS = cottontail.configured_mu_bits()
WIDTHS = {"a3": 11, "a2": 12, "a1": 12, "a0": 11, "h1": 12, "h2": 13, "h3": 13}


def checked_mu(mu_bits):
    """Return the ends, quarters and the middle of the mu range."""
    quarter = 1 << (mu_bits - 2)
    return (0, 1, quarter, 2 * quarter - 1, 2 * quarter, 2 * quarter + 1, 3 * quarter,
            4 * quarter - 1)


def all_windows(x0):
    """Return every window with the given first sample, as four flat arrays."""
    values = np.arange(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1, dtype=np.int64)
    x1, x2, x3 = np.meshgrid(values, values, values, indexing="ij")
    x1, x2, x3 = x1.ravel(), x2.ravel(), x3.ravel()
    return np.full_like(x1, x0), x1, x2, x3


def signed_bits(low, high):
    """Return the two's complement width that holds low..high."""
    bits = 1
    while not (-(1 << (bits - 1)) <= low and high < (1 << (bits - 1))):
        bits += 1
    return bits


def largest_sum(coefficients):
    """Return the largest |sum of c * x| over samples in the 6-bit range."""
    corners = np.array(np.meshgrid(*[[farrow.SAMPLE_MIN, farrow.SAMPLE_MAX]] * 4))
    corners = corners.reshape(4, -1)
    return int(np.abs(np.array(coefficients) @ corners).max())


def rounding_bound():
    """Return the largest |y - 2 * Lagrange| in half-LSB units.

    a3 and a1 carry the error of 2731/1024 against 8/3 plus half a unit of
    rounding. Each Horner stage adds half a unit and scales the error before
    it by mu < 1. The last shift turns units of 1/16 LSB into 1/2 LSB and
    rounds once more.
    """
    slope = abs(farrow.EIGHT_THIRDS_NUMERATOR / 2 ** farrow.EIGHT_THIRDS_SHIFT - 8 / 3)
    error_a3 = 0.5 + largest_sum([-1, 3, -3, 1]) * slope
    error_a1 = 0.5 + largest_sum([-2, -3, 6, -1]) * slope
    error_h1 = error_a3 + 0.5
    error_h2 = error_a1 + error_h1 + 0.5
    error_h3 = error_h2 + 0.5
    return 0.5 + error_h3 / 8


def check_interpolator(interpolate=farrow.interpolate, mu_bits=MU_BITS, samples=2_000_000):
    """Compare with the real Lagrange formula on every window at some mu, and at random."""
    bound = rounding_bound()
    worst = 0.0
    for m in checked_mu(mu_bits):
        for x0 in range(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1):
            x0s, x1, x2, x3 = all_windows(x0)
            y = interpolate(x0s, x1, x2, x3, np.int64(m), mu_bits)
            exact = np.clip(2 * farrow.lagrange(x0s, x1, x2, x3, m / 2 ** mu_bits),
                            farrow.OUTPUT_MIN, farrow.OUTPUT_MAX)
            worst = max(worst, float(np.abs(y - exact).max()))

    rng = np.random.default_rng(5)
    x = rng.integers(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1, size=(4, samples))
    m = rng.integers(0, 2 ** mu_bits, size=samples)
    y = interpolate(x[0], x[1], x[2], x[3], m, mu_bits)
    exact = np.clip(2 * farrow.lagrange(x[0], x[1], x[2], x[3], m / 2 ** mu_bits),
                    farrow.OUTPUT_MIN, farrow.OUTPUT_MAX)
    worst = max(worst, float(np.abs(y - exact).max()))
    message = f"largest error {worst:.3f} half-LSB, bound {bound:.3f}"
    return worst <= bound, message


def check_mu_zero(interpolate=farrow.interpolate, mu_bits=MU_BITS):
    """Check that mu = 0 returns x[k+1] for every window."""
    wrong = 0
    for x0 in range(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1):
        x0s, x1, x2, x3 = all_windows(x0)
        y = interpolate(x0s, x1, x2, x3, np.int64(0), mu_bits)
        wrong += int(np.count_nonzero(y != 2 * x1))
    return wrong == 0, f"{wrong} of {2 ** 24} windows differ from 2 * x[k+1]"


def check_saturation(interpolate=farrow.interpolate, mu_bits=MU_BITS):
    """Check that full-scale windows at mu = 1/2 reach both output limits."""
    low, high = farrow.SAMPLE_MIN, farrow.SAMPLE_MAX
    half = 1 << (mu_bits - 1)
    top = interpolate(low, high, high, low, half, mu_bits)
    bottom = interpolate(high, low, low, high, half, mu_bits)
    ok = top == farrow.OUTPUT_MAX and bottom == farrow.OUTPUT_MIN
    return ok, f"window (-32, 31, 31, -32) gives {top}, (31, -32, -32, 31) gives {bottom}"


def check_widths(mu_bits=MU_BITS, sub_filters=farrow.sub_filters):
    """Check the column's register widths for every window and every mu."""
    low = {name: 0 for name in WIDTHS}
    high = {name: 0 for name in WIDTHS}
    for x0 in range(farrow.SAMPLE_MIN, farrow.SAMPLE_MAX + 1):
        a3, a2, a1, a0 = sub_filters(*all_windows(x0))
        values = {"a3": a3, "a2": a2, "a1": a1, "a0": a0}
        for m in checked_mu(mu_bits):
            h1, h2, h3 = farrow.horner(a3, a2, a1, a0, np.int64(m), mu_bits)
            values.update(h1=h1, h2=h2, h3=h3)
            for name, value in values.items():
                low[name] = min(low[name], int(value.min()))
                high[name] = max(high[name], int(value.max()))

    # Bound the Horner stages for every mu, because |round(h * mu)| <= |h|.
    largest = {name: max(-low[name], high[name]) for name in ("a3", "a2", "a1", "a0")}
    largest["h1"] = largest["a2"] + largest["a3"]
    largest["h2"] = largest["a1"] + largest["h1"]
    largest["h3"] = largest["a0"] + largest["h2"]

    needed = {name: signed_bits(-largest[name], largest[name]) for name in WIDTHS}
    too_wide = [name for name in WIDTHS if needed[name] > WIDTHS[name]]
    figures = ", ".join(f"{name} {needed[name]}/{WIDTHS[name]}" for name in WIDTHS)
    narrow = ", ".join(too_wide) or "none"
    return not too_wide, f"bits needed/given: {figures}; too narrow: {narrow}"


def stream_partials(stimulus, result):
    """Recompute every lane partial from the converter streams, sample by sample.

    Word -1 stands for the empty pipeline ahead of the first read: zero
    samples with parity 0.
    """
    words = result.words
    count = len(stimulus)
    parity = np.concatenate([[0], result.parity])
    partials = np.zeros((words, cottontail.LANES), dtype=np.int64)
    for c in range(cottontail.CONVERTERS):
        stream = np.concatenate([
            np.concatenate([stimulus[t % count][2 * c], stimulus[t % count][2 * c + 1]])
            for t in range(words + 1)
        ])
        outputs = np.zeros(32 * (words + 1), dtype=np.int64)
        for n in range(32 * words):
            window = [int(value) for value in stream[n:n + 4]]
            outputs[32 + n] = farrow.interpolate(*window, int(result.mu[n // 32]),
                                                 result.mu_bits)

        for t in range(words):
            for slot in range(2):
                total = 0
                for j in range(8):
                    n = 32 * (t + 1) + 16 * slot + 2 * j + parity[t + 1]
                    straddles = n - 2 < 32 * (t + 1)
                    if straddles and parity[t] != parity[t + 1]:
                        continue
                    total += int(outputs[n - 1]) * (int(outputs[n - 2]) - int(outputs[n]))
                partials[t, 2 * c + slot] = total
    return partials


def check_lane_bookkeeping():
    """Check lane partials against the converter streams over slips in both directions."""
    stimulus = waveform.synthesize(80, seed=7, timing_offset=0.2, frequency_offset=1e-2,
                                 scale=9.0, alternating=True)
    result = cottontail.run(stimulus, Gains(0, True, 0, True), mu_bits=MU_BITS)
    expected = stream_partials(stimulus, result)
    wrong = int(np.count_nonzero(expected != result.partial))
    slips = int(result.skip.sum() + result.stuff.sum())
    ok = wrong == 0 and slips > 10 and result.skip.any() and result.stuff.any()
    return ok, f"{wrong} of {expected.size} partials differ, over {slips} slips"


def timing_error(result, timing_offset):
    """Return the strobe timing error of every word, in samples.

    Output n lies at input time n + 1 + mu, and symbol centres lie at
    -2 * timing_offset modulo 2 samples.
    """
    strobe = result.parity + 1 + result.mu / 2 ** result.mu_bits
    return (strobe + 2 * timing_offset + 1) % 2 - 1


def check_convergence(offsets=(0.1, 0.425, 0.8), words=400, gains=Gains(3, True, 2, True)):
    """Close the loop on the synthetic signal with constant timing offsets."""
    failures = []
    figures = []
    for offset in offsets:
        stimulus = waveform.synthesize(words, seed=2, timing_offset=offset)
        result = cottontail.run(stimulus, gains, mu_bits=MU_BITS)
        error = timing_error(result, offset)
        settled = error[-100:]
        start = abs(error[0])
        mean, rms = float(settled.mean()), float(np.sqrt((settled ** 2).mean()))
        figures.append(f"offset {offset}: start {start:.2f}, mean {mean:+.3f}, rms {rms:.3f}")
        if start < 0.2 or abs(mean) > 0.03 or rms > 0.05:
            failures.append(offset)
    return not failures, "; ".join(figures) + " (samples)"


def check_latency(seeds=range(3, 11)):
    """Check that a phase step changes the increments 15 and 16 updates later."""
    gains = Gains(6, True, 0, False)
    for seed in seeds:
        stimulus = waveform.synthesize(1, seed=seed, timing_offset=0.25, period=16)
        try:
            rows, result, marker = latency.step_response(
                stimulus, gains, 0x1000, cottontail.DESIGN_LATENCY, 300, 40, mu_bits=MU_BITS)
            break
        except ValueError:
            continue
    else:
        return False, "no pattern lets the loop settle"
    measured = latency.measured_latency(rows)

    # Fit the recorded increments with the loop opened.
    recorded = result.increment.copy()
    recorded[result.step_marker] -= 0x1000
    fits = []
    for hypothesis in range(12, 21):
        predicted = latency.predicted_increments(stimulus, gains, result.mu, result.parity,
                                                 hypothesis, mu_bits=MU_BITS)
        if np.array_equal(predicted, recorded):
            fits.append(hypothesis)
    ok = measured == cottontail.DESIGN_LATENCY and fits == [cottontail.DESIGN_LATENCY]
    return ok, f"pattern seed {seed}, step at word {marker}, measured {measured}, " \
        f"open-loop fit {fits}"


def check_boundary_mask(boundary_term=detector.boundary_term):
    """Check that a parity change between the slots drops the boundary term."""
    y = np.array([20, -30] + [0] * 14)
    previous = np.array([-40, 50])
    kept = [boundary_term(y, previous, p, p) for p in (0, 1)]
    dropped = [boundary_term(y, previous, p, 1 - p) for p in (0, 1)]
    ok = kept == [50 * (-40 - 20), 20 * (50 + 30)] and dropped == [0, 0]
    return ok, f"kept {kept}, dropped {dropped}"


CHECKS = [
    ("interpolator against Lagrange", check_interpolator),
    ("mu = 0 returns x[k+1]", check_mu_zero),
    ("full-scale window saturates", check_saturation),
    ("column widths", check_widths),
    ("boundary term masking", check_boundary_mask),
    ("lane partials against streams", check_lane_bookkeeping),
    ("loop convergence", check_convergence),
    ("loop latency", check_latency),
]


def main(checks=CHECKS):
    passed = failed = 0
    for name, check in checks:
        print(f"{name} ...", flush=True)
        start = time.monotonic()
        try:
            ok, message = check()
        except Exception as error:
            ok, message = False, f"raised {type(error).__name__}: {error}"
        print(f"  {'ok' if ok else 'FAIL'}: {message} ({time.monotonic() - start:.1f} s)",
              flush=True)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
