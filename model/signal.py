# ----------------------------------------------------------------------------
# signal.py : burst and slot generator for test cases
# ----------------------------------------------------------------------------

import cmath
import math
import random
from dataclasses import dataclass

from .tables import UW_SYMBOLS

ROLL_OFF = 0.35
SAMPLES_PER_SYMBOL = 2
PULSE_SPAN = 40            # samples each side of the peak
PAYLOAD_SYMBOLS = 440
SLOT_SAMPLES = 1024
SAMPLE_MAX = 2047


def rrc(t):
    # Root-raised-cosine at t samples, scaled to 1 at t = 0
    x = t / SAMPLES_PER_SYMBOL
    beta = ROLL_OFF
    if abs(x) < 1e-12:
        value = 1 - beta + 4 * beta / math.pi
    elif abs(abs(x) - 1 / (4 * beta)) < 1e-12:
        value = beta / math.sqrt(2) * (
            (1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
            + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    else:
        value = (math.sin(math.pi * x * (1 - beta)) + 4 * beta * x * math.cos(math.pi * x * (1 + beta))) / (
            math.pi * x * (1 - (4 * beta * x) ** 2))
    return value / (1 - beta + 4 * beta / math.pi)


@dataclass
class Burst:
    start: float           # sample of the first UW symbol
    frequency: float       # cycles per sample
    amplitude: complex     # at the pulse peak, phase at sample 0
    symbols: list = None

    def amplitude_at(self, n):
        return self.amplitude * cmath.exp(2j * math.pi * self.frequency * n)


def random_symbols(rng, count):
    return [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)]


def make_burst(rng, start, frequency, amplitude):
    symbols = [complex(u[0], u[1]) for u in UW_SYMBOLS] + random_symbols(rng, PAYLOAD_SYMBOLS)
    return Burst(start, frequency, amplitude, symbols)


def waveform(burst):
    out = [0j] * SLOT_SAMPLES
    for k, symbol in enumerate(burst.symbols):
        centre = burst.start + SAMPLES_PER_SYMBOL * k
        first = max(0, math.ceil(centre - PULSE_SPAN))
        last = min(SLOT_SAMPLES - 1, math.floor(centre + PULSE_SPAN))
        for n in range(first, last + 1):
            out[n] += symbol * rrc(n - centre)
    step = 2 * math.pi * burst.frequency
    return [burst.amplitude * value * cmath.exp(1j * step * n) for n, value in enumerate(out)]


def quantize(value):
    return max(-SAMPLE_MAX - 1, min(SAMPLE_MAX, round(value)))


def make_slot(rng, bursts, noise_sigma):
    total = [0j] * SLOT_SAMPLES
    for burst in bursts:
        for n, value in enumerate(waveform(burst)):
            total[n] += value
    samples = []
    for value in total:
        noisy = value + complex(rng.gauss(0, noise_sigma), rng.gauss(0, noise_sigma))
        samples.append((quantize(noisy.real), quantize(noisy.imag)))
    return samples


def random_burst(rng, start_range=(0, 79), amplitude_range=(250, 600), frequency_limit=60 / 65536):
    start = rng.uniform(start_range[0], start_range[1])
    magnitude = rng.uniform(*amplitude_range)
    phase = rng.uniform(0, 2 * math.pi)
    frequency = rng.uniform(-frequency_limit, frequency_limit)
    return make_burst(rng, start, frequency, magnitude * cmath.exp(1j * phase))


def rng_for(seed):
    return random.Random(seed)
