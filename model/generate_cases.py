# ----------------------------------------------------------------------------
# generate_cases.py : writes the expected-response cases in tests/cases
# ----------------------------------------------------------------------------

import argparse
import cmath
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.fixed import to_unsigned
from model.registers import Settings
from model.signal import SAMPLE_MAX, make_burst, make_slot, random_burst, rng_for
from model.stream import StreamResult, frame_slots, run_slot, run_stream
from model.tables import UW_SYMBOLS

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
NOISE_SIGMA = 40
AMPLITUDE_RANGE = (320, 440)
FREQUENCY_LIMIT = 10 / 65536


# ----------------------------------------------------------------------------
# Burst descriptions
# ----------------------------------------------------------------------------

def units(frequency):
    return frequency / 65536


def polar(magnitude, phase):
    return magnitude * cmath.exp(1j * phase)


def slot_stream(samples, last_position=1023):
    return [(sample, position == last_position) for position, sample in enumerate(samples)]


def build_slot(rng, bursts):
    made = [make_burst(rng, start, units(frequency), polar(magnitude, phase))
            for start, frequency, magnitude, phase in bursts]
    return make_slot(rng, made, NOISE_SIGMA)


def random_slot(rng, users):
    bursts = [random_burst(rng, amplitude_range=AMPLITUDE_RANGE, frequency_limit=FREQUENCY_LIMIT)
              for _ in range(users)]
    return make_slot(rng, bursts, NOISE_SIGMA)


# Each burst is (start sample, frequency in 2^-16 turn per sample, amplitude, phase)
BASIC = [
    [(20.0, 6, 400, 0.5)],
    [(37.0, -4, 380, 2.0)],
    [(52.5, 3, 420, -1.0)],
]

COLLISION = [
    [(4.0, 5, 440, 0.3), (23.0, -6, 400, 2.1), (46.5, 3, 360, -2.5), (71.25, -2, 330, 1.2)],
    [(77.0, -4, 430, -0.8), (12.5, 7, 410, 1.9), (35.0, -1, 370, 3.0), (58.75, 4, 340, -1.6)],
    [(30.0, 2, 420, 2.6), (1.0, -7, 390, -0.4), (63.5, 6, 350, 0.9), (49.25, -3, 325, -2.2)],
]

COLLISION_2 = [
    [(8.0, 4, 430, 0.7), (41.5, -5, 360, -1.9), (66.0, 2, 330, 2.8)],
    [(59.0, -3, 420, -2.4), (18.5, 6, 340, 1.1), (33.0, -2, 325, 0.2)],
    [(25.5, 1, 410, 1.5), (70.0, -6, 350, -0.6), (2.0, 5, 330, -2.9)],
]

COLLISION_5 = [
    [(2.0, 5, 440, 0.3), (18.0, -6, 410, 2.1), (33.5, 3, 380, -2.5), (51.0, -2, 350, 1.2), (70.25, 4, 330, -1.0)],
    [(75.0, -4, 430, -0.8), (9.5, 7, 400, 1.9), (27.0, -1, 370, 3.0), (42.75, 4, 345, -1.6), (60.0, -5, 325, 0.4)],
    [(38.0, 2, 420, 2.6), (0.5, -7, 395, -0.4), (57.0, 6, 365, 0.9), (14.25, -3, 340, -2.2), (66.5, 1, 330, 1.7)],
]

USERS = [
    [(6.0, 3, 430, 0.4), (27.5, -5, 400, -2.0), (48.0, 6, 360, 1.4), (69.0, -2, 330, 2.9)],
    [(15.0, -3, 420, -0.9), (44.5, 5, 360, 2.2)],
    [(33.0, 2, 400, 1.0)],
    [],
]

ACQUISITION = [
    [(40.5, 2, 440, 0.8)],
    [(30.0, 1, 400, 1.2), (32.0, -1, 400, 1.4)],
    [(50.0, 2, 400, -0.6), (51.0, -2, 400, -0.3)],
    [(44.0, 2, 1100, 1.0), (46.0, -1, 360, 1.0)],
    [(20.0, 600, 800, 0.5), (55.0, -3, 400, 1.0)],
]

# Last slot of the acquisition case: a strong burst at start 78 and a burst
# just above THRESHOLD at start 0.
# The strong burst's UW side lobes six and sixteen symbols early (starts 66
# and 46) have a larger P than the weak burst.
SIDELOBE = [
    [(78.0, 3, 1400, 0.5), (0.0, -2, 200, 1.0)],
]

# Last slot of the acquisition case: two bursts whose P differ by less than
# 4,096, so the ranking of the later, weaker one is decided by its low bits
RANKING = [
    [(10.0, 3, 420, 0.7), (50.0, -2, 400, -1.2)],
]

# Four bursts whose metrics lie within 4,096 when the last arrives: the early
# burst at 4 holds the list's last place, and the burst at 70 outranks the
# two entries ahead of it
RANKING_SPARE = [
    [(4.0, 2, 433, 0.3), (28.0, -3, 385, 1.9), (48.0, 1, 395, -2.0), (70.0, -1, 287, 0.8)],
]

# Start of the full-scale unique word, whose C.im reaches 131,043
FULL_SCALE_START = 40

# Per slot: bursts, noise, THRESHOLD, TIMING_SHIFT, FREQUENCY_SHIFT, AMPLITUDE_GAIN
GAINS = [
    ([(20.0, 5, 400, 0.5), (47.5, -4, 380, -1.0)], 40, 0x4000, 0, 0, 0),
    ([(20.0, 5, 400, 0.5), (47.5, -4, 380, 2.0)], 40, 0x4000, 31, 31, 0xFFFF),
    ([(20.0, 5, 3, 0.5)], 0, 16, 4, 0, 84),
]

# The weak burst of the last gains slot with AMPLITUDE_GAIN 22. Its amplitude
# falls to (1, 0) at the first update, so the next two updates take their
# shifts from the bit length of a power of 1.
UNIT_AMPLITUDE = [
    ([(20.0, 5, 3, 0.5)], 0, 16, 4, 0, 22),
]

FRAMING = [
    [(22.0, 4, 400, 1.1)],
    [(35.0, -3, 390, -0.5)],
    [(61.0, 2, 410, 2.4)],
    [(9.0, -5, 380, 0.2)],
    [(44.0, 3, 420, -2.7)],
]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def fixed_case(seed, slots):
    rng = rng_for(seed)
    stream = []
    for bursts in slots:
        stream += slot_stream(build_slot(rng, bursts))
    return stream


# The unique word alone at full scale on the even samples from the start,
# rotated by a quarter turn, with every other sample 0
def full_scale_slot():
    samples = [(0, 0)] * 1024
    for k, (u_re, u_im) in enumerate(UW_SYMBOLS):
        level_re = SAMPLE_MAX if u_im < 0 else -SAMPLE_MAX - 1
        level_im = SAMPLE_MAX if u_re > 0 else -SAMPLE_MAX - 1
        samples[FULL_SCALE_START + 2 * k] = (level_re, level_im)
    return samples


def acquisition_case(seed):
    return fixed_case(seed, ACQUISITION) + slot_stream(full_scale_slot()) + fixed_case(115, SIDELOBE) + fixed_case(116, RANKING) + fixed_case(117, RANKING_SPARE)


def gains_case(seed):
    return settings_case(seed, GAINS)


def settings_case(seed, slots):
    rng = rng_for(seed)
    stream = []
    settings = []
    for bursts, noise, threshold, timing_shift, frequency_shift, amplitude_gain in slots:
        made = [make_burst(rng, start, units(frequency), polar(magnitude, phase))
                for start, frequency, magnitude, phase in bursts]
        stream += slot_stream(make_slot(rng, made, noise))
        settings.append(Settings(threshold=threshold, timing_shift=timing_shift,
                                 frequency_shift=frequency_shift, amplitude_gain=amplitude_gain))
    return stream, settings


def framing_case(seed):
    rng = rng_for(seed)
    good = [build_slot(rng, bursts) for bursts in FRAMING[0:1] + FRAMING[2:3] + FRAMING[4:5]]
    short = build_slot(rng, FRAMING[1])
    unterminated = build_slot(rng, FRAMING[3])
    tail = random_slot(rng, 1)[:100]
    stream = slot_stream(good[0])
    stream += slot_stream(short[:624], last_position=623)
    stream += slot_stream(good[1])
    stream += [(sample, False) for sample in unterminated] + slot_stream(tail, last_position=99)
    stream += slot_stream(good[2])
    return stream


def workload_case(seed):
    rng = rng_for(seed)
    stream = []
    for _ in range(10):
        stream += slot_stream(random_slot(rng, rng.randint(0, 4)))
    return stream


# The block's engine count; collision_4 and collision_5 serve the runs at
# other engine counts.
ENGINE_COUNT = 2

CASES = {
    "basic": (ENGINE_COUNT, lambda: fixed_case(101, BASIC)),
    "collision": (ENGINE_COUNT, lambda: fixed_case(103, COLLISION_2)),
    "collision_4": (4, lambda: fixed_case(102, COLLISION)),
    "collision_5": (5, lambda: fixed_case(104, COLLISION_5)),
    "users": (ENGINE_COUNT, lambda: fixed_case(105, USERS)),
    "acquisition": (ENGINE_COUNT, lambda: acquisition_case(106)),
    "framing": (ENGINE_COUNT, lambda: framing_case(107)),
    "workload": (ENGINE_COUNT, lambda: workload_case(112)),
    "gains": (ENGINE_COUNT, lambda: gains_case(113)),
    "unit_amplitude": (ENGINE_COUNT, lambda: settings_case(122, UNIT_AMPLITUDE)),
}

# Users each slot must seed, checked on every run
EXPECTED_USERS = {
    "basic": [1, 1, 1],
    "collision": [2, 2, 2],
    "unit_amplitude": [1],
    "collision_4": [4, 4, 4],
    "collision_5": [5, 5, 5],
    "users": [2, 2, 1, 0],
    "acquisition": [1, 2, 1, 2, 2, 1, 2, 2, 2],
    "framing": [1, 1, 1],
    "gains": [2, 2, 1],
}


# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

def input_lines(stream):
    return ["%07x" % ((last << 24) | to_unsigned(sample[1], 12) << 12 | to_unsigned(sample[0], 12))
            for sample, last in stream]


def residual_lines(result):
    return ["%08x" % (to_unsigned(value[1], 16) << 16 | to_unsigned(value[0], 16))
            for slot in result.slots for value in slot.residual]


def symbol_lines(result, engine_count):
    user_digits = (engine_count + 3) // 4
    data_digits = 4 * engine_count
    lines = []
    for slot in result.slots:
        for mask, data in slot.beats:
            lines.append("%0*x%0*x" % (user_digits, mask, data_digits, data))
    return lines


def user_lines(result):
    return ["%08x" % word for slot in result.slots for word in slot.words]


def settings_lines(settings):
    lines = []
    for slot_settings in settings:
        lines.append("%08x" % slot_settings.threshold)
        lines.append("%08x" % (slot_settings.timing_shift | slot_settings.frequency_shift << 8))
        lines.append("%08x" % slot_settings.amplitude_gain)
    return lines


def count_lines(stream, result):
    residual_beats = sum(len(slot.residual) for slot in result.slots)
    symbol_beats = sum(len(slot.beats) for slot in result.slots)
    return ["%08x" % value for value in (len(stream), residual_beats, symbol_beats, len(result.slots))]


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_stream(path):
    stream = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            sample = (value & 0xFFF, value >> 12 & 0xFFF)
            sample = tuple(v - 4096 if v & 0x800 else v for v in sample)
            stream.append((sample, bool(value >> 24 & 1)))
    return stream


def read_engine_count(directory):
    with open(os.path.join(directory, "engine_count")) as handle:
        return int(handle.read().split()[0])


# ----------------------------------------------------------------------------
# Generation
# ----------------------------------------------------------------------------

# A case with settings processes each slot with its own registers
def run_with_settings(stream, settings, engine_count):
    slots, errors, dropped = frame_slots(stream)
    if len(slots) != len(settings):
        raise SystemExit("%d slots framed for %d register settings" % (len(slots), len(settings)))
    result = StreamResult(frame_errors=errors, dropped_samples=dropped)
    for samples, slot_settings in zip(slots, settings):
        result.slots.append(run_slot(samples, slot_settings, engine_count))
    return result


def generate(name, directory):
    engine_count, build = CASES[name]
    built = build()
    if isinstance(built, tuple):
        stream, settings = built
        result = run_with_settings(stream, settings, engine_count)
    else:
        stream, settings = built, None
        result = run_stream(stream, Settings(), engine_count)

    expected = EXPECTED_USERS.get(name)
    seeded = [bin(slot.mask).count("1") for slot in result.slots]
    if expected is not None and seeded != expected:
        raise SystemExit("case %s seeds %s users, expected %s" % (name, seeded, expected))

    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "engine_count"), [str(engine_count)])
    write_lines(os.path.join(directory, "input.hex"), input_lines(stream))
    write_lines(os.path.join(directory, "residual.hex"), residual_lines(result))
    write_lines(os.path.join(directory, "symbols.hex"), symbol_lines(result, engine_count))
    write_lines(os.path.join(directory, "users.hex"), user_lines(result))
    write_lines(os.path.join(directory, "counts.hex"), count_lines(stream, result))
    if settings is not None:
        write_lines(os.path.join(directory, "settings.hex"), settings_lines(settings))
    return result, seeded


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the expected-response cases.")
    parser.add_argument("--output", default=CASES_DIRECTORY, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    options = parser.parse_args(arguments)
    for name in options.cases or list(CASES):
        if name not in CASES:
            raise SystemExit("unknown case %s" % name)
        result, seeded = generate(name, os.path.join(options.output, name))
        print("%-12s slots %2d  users %s  frame errors %d" % (name, len(result.slots), seeded, len(result.frame_errors)))


if __name__ == "__main__":
    main()
