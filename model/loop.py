"""Loop filter and phase accumulator."""

from dataclasses import dataclass

SUM_BITS = 21
INTEGRATOR_BITS = 24
PHASE_BITS = 16
PHASE_RESET = 0x8000
LIMIT16 = 32767


def saturate(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    """Clamp to the symmetric 16-bit range, -32767 to 32767."""
    return saturate(value, -LIMIT16, LIMIT16)


def sat24(value):
    limit = 1 << (INTEGRATOR_BITS - 1)
    return saturate(value, -limit, limit - 1)


@dataclass
class Gains:
    """Contents of the LOOP register."""

    kp_shift: int = 0
    kp_enable: bool = False
    ki_shift: int = 0
    ki_enable: bool = False

    def register(self):
        return (
            (self.kp_shift & 0xF)
            | (int(self.kp_enable) << 4)
            | ((self.ki_shift & 0xF) << 8)
            | (int(self.ki_enable) << 12)
        )


class LoopFilter:
    """Proportional-integral filter on the summed error."""

    def __init__(self, gains):
        self.gains = gains
        self.integrator = 0

    def update(self, error):
        """Take one word's summed error and return (v, freq_err)."""
        limit = 1 << (SUM_BITS - 1)
        if not -limit <= error < limit:
            raise OverflowError(f"error sum {error} exceeds {SUM_BITS} bits")

        gains = self.gains
        proportional = sat16(error >> gains.kp_shift) if gains.kp_enable else 0
        if gains.ki_enable:
            self.integrator = sat24(self.integrator + (error >> gains.ki_shift))

        scaled = self.integrator >> 8
        increment = sat16(proportional + scaled)
        return increment, sat16(scaled)


class PhaseAccumulator:
    """Fraction phi, its slips and the mu it issues."""

    def __init__(self, mu_bits):
        self.mu_bits = mu_bits
        self.phase = PHASE_RESET

    @property
    def mu(self):
        return self.phase >> (PHASE_BITS - self.mu_bits)

    def update(self, increment):
        """Apply v + step and return (skip, stuff)."""
        full = 1 << PHASE_BITS
        total = self.phase + increment
        if not -full < total < 2 * full:
            raise OverflowError(f"phase increment {increment} slips twice")

        if total >= full:
            self.phase = total - full
            return False, True
        if total < 0:
            self.phase = total + full
            return True, False
        self.phase = total
        return False, False
