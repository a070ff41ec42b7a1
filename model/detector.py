"""Gardner timing error detector."""

import numpy as np

PARTIAL_BITS = 18


def strobe_positions(parity):
    """Return the local strobes n = 2j + p for j = 1..7."""
    return 2 * np.arange(1, 8) + parity


def local_terms(y, parity):
    """Return the seven Gardner terms that lie inside one lane word."""
    # Apply e(n) = y[n-1] * (y[n-2] - y[n]), the real form of the detector in
    # the thesis on symbol timing recovery evaluation, section 3.2.3.
    y = np.asarray(y, dtype=np.int64)
    n = strobe_positions(parity)
    return y[n - 1] * (y[n - 2] - y[n])


def boundary_term(y, previous, parity, previous_parity):
    """Return the term of the first symbol, which reaches into the previous slot.

    previous holds y[14] and y[15] of the previous slot, which act as this
    word's y[-2] and y[-1].
    """
    # Drop the term when a slip lies between the two slots.
    if parity != previous_parity:
        return 0

    if parity == 0:
        return int(previous[1]) * (int(previous[0]) - int(y[0]))
    return int(y[0]) * (int(previous[1]) - int(y[1]))


def lane_partial(y, previous, parity, previous_parity):
    """Return err_partial of one lane for one word."""
    total = int(local_terms(y, parity).sum())
    total += boundary_term(y, previous, parity, previous_parity)
    limit = 1 << (PARTIAL_BITS - 1)
    if not -limit <= total < limit:
        raise OverflowError(f"lane partial {total} exceeds {PARTIAL_BITS} bits")
    return total
