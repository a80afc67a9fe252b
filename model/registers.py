# ----------------------------------------------------------------------------
# registers.py : register settings and published register words
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .fixed import to_unsigned

# Reset values
THRESHOLD_RESET = 0x04000
TIMING_SHIFT_RESET = 4
FREQUENCY_SHIFT_RESET = 3
AMPLITUDE_GAIN_RESET = 84


@dataclass(frozen=True)
class Settings:
    threshold: int = THRESHOLD_RESET
    timing_shift: int = TIMING_SHIFT_RESET
    frequency_shift: int = FREQUENCY_SHIFT_RESET
    amplitude_gain: int = AMPLITUDE_GAIN_RESET
    enable: int = 1


def user_words(parameters, metric):
    position = to_unsigned(parameters.start, 9) | to_unsigned(parameters.delay, 8) << 16
    frequency = to_unsigned(parameters.frequency, 16) | to_unsigned(parameters.phase, 16) << 16
    amplitude = to_unsigned(parameters.amplitude[0], 12) | to_unsigned(parameters.amplitude[1], 12) << 16
    metric_word = to_unsigned(metric, 19) | parameters.active << 31
    return [position, frequency, amplitude, metric_word]


def users_word(mask):
    return bin(mask).count("1") | mask << 8


def published_words(parameters, metrics):
    mask = sum(p.active << k for k, p in enumerate(parameters))
    words = [users_word(mask)]
    for p, metric in zip(parameters, metrics):
        words.extend(user_words(p, metric))
    return words
