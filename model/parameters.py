# ----------------------------------------------------------------------------
# parameters.py : user parameter set of one engine
# ----------------------------------------------------------------------------

from dataclasses import dataclass, replace

from .fixed import bitlen, to_unsigned


@dataclass(frozen=True)
class Parameters:
    active: int = 0
    start: int = 0
    delay: int = 0
    frequency: int = 0
    phase: int = 0
    amplitude: tuple = (0, 0)
    soft_shift: int = 0

    @property
    def reference(self):
        return 2 * self.start + 32

    @property
    def whole_delay(self):
        return self.delay >> 4

    @property
    def fraction(self):
        return self.delay & 15

    def word(self):
        return (
            self.active << 78
            | to_unsigned(self.start, 9) << 69
            | to_unsigned(self.delay, 8) << 61
            | to_unsigned(self.frequency, 16) << 45
            | to_unsigned(self.phase, 16) << 29
            | to_unsigned(self.amplitude[1], 12) << 17
            | to_unsigned(self.amplitude[0], 12) << 5
            | to_unsigned(self.soft_shift, 5)
        )

    def replace(self, **changes):
        return replace(self, **changes)


INACTIVE = Parameters()


def phase_for(frequency, start):
    return (-frequency * (2 * start + 32)) % 65536


def soft_shift_for(amplitude):
    return max(0, bitlen(amplitude[0] ** 2 + amplitude[1] ** 2) - 8)
