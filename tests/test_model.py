# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model and its cases
# ----------------------------------------------------------------------------

import cmath
import filecmp
import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import generate_cases
from model.acquisition import acquire, peak_list, side_lobe_level
from model.registers import Settings
from model.signal import make_burst, make_slot, rng_for
from model.slot import process_slot, trace_slot
from model.stream import frame_slots, run_slot
from model.tables import COEFFICIENTS, COS, SIN, TABLE_AMPLITUDE, cordic_angle

CASES = os.path.join(ROOT, "tests", "cases")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def root_raised_cosine(t, period=2.0, roll_off=0.35):
    x = t / period
    if x == 0:
        return 1 - roll_off + 4 * roll_off / math.pi
    return (math.sin(math.pi * x * (1 - roll_off)) + 4 * roll_off * x * math.cos(math.pi * x * (1 + roll_off))) / (
        math.pi * x * (1 - (4 * roll_off * x) ** 2))


def test_coefficients_follow_pulse_formula():
    peak = root_raised_cosine(0)
    for mu in range(16):
        for tap in range(8):
            value = 256 * root_raised_cosine(tap - 3 - mu / 16) / peak
            assert COEFFICIENTS[mu][tap] == round(value), (mu, tap)


def test_sine_table_special_values():
    assert (COS[0], SIN[0]) == (2047, 0)
    assert (COS[256], SIN[256]) == (0, 2047)
    assert (COS[512], SIN[512]) == (-2047, 0)
    assert (COS[768], SIN[768]) == (0, -2047)
    assert (COS[128], SIN[128]) == (1447, 1447)
    assert (COS[384], SIN[384]) == (-1447, 1447)


def test_sine_table_quarter_wave_symmetry():
    for k in range(1024):
        assert SIN[k] == -SIN[(1024 - k) % 1024]
        assert SIN[(k + 512) % 1024] == -SIN[k]
        assert COS[k] == SIN[(k + 256) % 1024]
    for k in range(257):
        assert SIN[k] == SIN[512 - k]


def test_sine_table_has_no_rounding_tie():
    for k in range(1024):
        value = TABLE_AMPLITUDE * math.sin(2 * math.pi * k / 1024)
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_cordic_matches_atan2():
    rng = random.Random(11)
    for _ in range(5000):
        radius = rng.uniform(2 ** 12, 2 ** 14)
        angle = rng.uniform(-math.pi, math.pi)
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (cordic_angle(x, y) - reference + 32768) % 65536 - 32768
        assert abs(error) <= 12, (x, y, error)


# ----------------------------------------------------------------------------
# Acquisition
# ----------------------------------------------------------------------------

def case_slots(name):
    stream = generate_cases.read_stream(os.path.join(CASES, name, "input.hex"))
    slots, errors, _ = frame_slots(stream)
    return slots, errors


def seeded_starts(acquisition):
    return [2 * p.start + p.delay / 16 for p in acquisition.seeds if p.active]


def test_half_sample_burst_seeds_one_engine():
    slots, _ = case_slots("acquisition")
    acquisition = acquire(slots[0], Settings().threshold, 4)
    starts = seeded_starts(acquisition)
    assert len(starts) == 1
    assert abs(starts[0] - 40.5) <= 0.5


def test_bursts_two_samples_apart_seed_two_engines():
    slots, _ = case_slots("acquisition")
    acquisition = acquire(slots[1], Settings().threshold, 4)
    assert sorted(seeded_starts(acquisition)) == [30, 32]


def test_bursts_one_sample_apart_seed_one_engine():
    slots, _ = case_slots("acquisition")
    acquisition = acquire(slots[2], Settings().threshold, 4)
    starts = seeded_starts(acquisition)
    assert len(starts) == 1
    assert 49 <= starts[0] <= 52


# The published start addresses j0 of the users are those of the two bursts,
# whatever the side lobes of the strong one rank
def test_side_lobes_of_a_strong_burst_seed_no_user():
    slots, _ = case_slots("acquisition")
    result = run_slot(slots[6], Settings(), generate_cases.ENGINE_COUNT)
    users = result.words[0] & 0xFF
    seeded = sorted(result.words[1 + 4 * k] & 0x1FF for k in range(users))
    bursts = sorted(int(start) >> 1 for start, _, _, _ in generate_cases.SIDELOBE[0])
    assert seeded == bursts


def test_noise_only_slots_seed_nobody():
    for seed in range(20):
        rng = rng_for(900 + seed)
        samples = make_slot(rng, [], generate_cases.NOISE_SIGMA)
        assert acquire(samples, Settings().threshold, 4).kept == []


def test_framing_discards_bad_slots():
    slots, errors = case_slots("framing")
    assert len(slots) == 3
    assert len(errors) == 2


# ----------------------------------------------------------------------------
# Side-lobe rule
# ----------------------------------------------------------------------------

def test_side_lobe_level_is_five_sixteenths():
    for metric in (0, 15, 16, 17, 1000, 94348, 131048, (1 << 19) - 1):
        assert 5 * metric / 16 - 2 < side_lobe_level(metric) <= 5 * metric / 16


# A strong burst late in the slot leaves side lobes above THRESHOLD ahead of it
@pytest.mark.parametrize("seed", range(6))
def test_lone_strong_burst_seeds_one_engine(seed):
    rng = rng_for(600 + seed)
    burst = make_burst(rng, 64.0 + 2.25 * seed, 2 / 65536, 1500 * cmath.exp(0.5j * seed))
    acquisition = acquire(make_slot(rng, [burst], generate_cases.NOISE_SIGMA), Settings().threshold, 4)
    assert any(acquisition.metric[m] >= Settings().threshold for m in acquisition.side_lobes)
    starts = seeded_starts(acquisition)
    assert len(starts) == 1
    assert abs(starts[0] - burst.start) <= 0.5


def test_full_scale_unique_word_seeds_one_engine():
    slots, _ = case_slots("acquisition")
    assert seeded_starts(acquire(slots[5], Settings().threshold, 4)) == [40]


# Within one UW length the weaker burst needs 5/16 of the stronger one's metric
@pytest.mark.parametrize("magnitude, seeded", [(250, False), (560, True)])
def test_weak_burst_near_a_strong_one(magnitude, seeded):
    rng = rng_for(800)
    strong = make_burst(rng, 30.0, 1 / 65536, 1400)
    weak = make_burst(rng, 52.0, -1 / 65536, magnitude * cmath.exp(1j))
    acquisition = acquire(make_slot(rng, [strong, weak], generate_cases.NOISE_SIGMA), Settings().threshold, 2)
    starts = seeded_starts(acquisition)
    assert any(abs(start - 30) <= 0.5 for start in starts)
    assert any(abs(start - 52) <= 1 for start in starts) == seeded
    assert (52 in acquisition.side_lobes) != seeded


# Two side lobes of the late burst outrank the early one before the late burst
# arrives, so the early burst is seeded only if the list's last place kept it
@pytest.mark.parametrize("seed", [15, 16, 19, 20])
def test_early_weak_burst_outlasts_side_lobes_of_a_late_strong_one(seed):
    rng = rng_for(700 + seed)
    strong = make_burst(rng, 70.0 + seed % 10, 3 / 65536, 1500 * cmath.exp(0.9j * seed))
    weak = make_burst(rng, float(seed % 8), -2 / 65536, 240 * cmath.exp(-0.4j * seed))
    acquisition = acquire(make_slot(rng, [strong, weak], generate_cases.NOISE_SIGMA), Settings().threshold, 2)
    weak_metric = acquisition.metric[int(weak.start)]
    lobes = [m for m in acquisition.side_lobes if weak.start < m < strong.start]
    assert len([m for m in lobes if acquisition.metric[m] > weak_metric]) >= 2
    assert seeded_starts(acquisition) == [strong.start, weak.start]


# A later start lies in the payload of every earlier burst, so the level of an
# earlier entry holds at any distance
def test_start_below_the_level_of_a_distant_entry_is_dropped():
    metric = [0] * 81
    metric[2] = 60000
    metric[70] = 18000
    users, side_lobes = peak_list([2, 70], metric, 2)
    assert users == [2]
    assert side_lobes == [70]


# Of two early starts pushed behind the engines' places the earlier keeps the
# last place, since side lobes of a later burst lie after a real early burst
def test_earliest_early_start_keeps_the_last_place():
    metric = [0] * 81
    for m, value in ((0, 5950), (10, 6964), (12, 6642), (18, 7000), (64, 79154)):
        metric[m] = value
    users, side_lobes = peak_list([0, 10, 12, 18, 64], metric, 2)
    assert users == [64, 0]
    assert side_lobes == [10, 18]


# ----------------------------------------------------------------------------
# Estimation quality
# ----------------------------------------------------------------------------

def residual_power(samples):
    return sum(re * re + im * im for re, im in samples) / len(samples)


# Two-user collisions, phase and delay of the second user set by the seed
@pytest.mark.parametrize("seed", [5, 7, 9, 10])
def test_collision_residual_falls(seed):
    rng = rng_for(300 + seed)
    bursts = [
        make_burst(rng, 6.0 + 2 * seed, 3 / 65536, 430 * cmath.exp(0.7j)),
        make_burst(rng, 47.5 - seed, -4 / 65536, 340 * cmath.exp(-2.1j * seed)),
    ]
    samples = make_slot(rng, bursts, generate_cases.NOISE_SIGMA)
    acquisition, record = trace_slot(samples, Settings(), 4)
    assert len(acquisition.kept) == 2
    powers = [residual_power(entry["residual"]) for entry in record]
    assert powers[3] < powers[0]


def test_clean_single_user_has_no_symbol_errors():
    rng = rng_for(77)
    burst = make_burst(rng, 40.0, 2 / 65536, 400 * cmath.exp(0.9j))
    samples = make_slot(rng, [burst], generate_cases.NOISE_SIGMA)
    acquisition, _, symbols, parameters = process_slot(samples, Settings(), 4)
    assert [p.active for p in parameters] == [1, 0, 0, 0]
    start = parameters[0].start
    errors = 0
    for k, sent in enumerate(burst.symbols):
        soft = symbols[0][start + k]
        decided = complex(1 if soft[0] >= 0 else -1, 1 if soft[1] >= 0 else -1)
        errors += decided != sent
    assert errors == 0


def test_clean_single_user_amplitude_is_unbiased():
    ratios = []
    for seed in range(6):
        rng = rng_for(400 + seed)
        burst = make_burst(rng, 20.0 + 2 * seed, 0.0, 450 * cmath.exp(0.7j * seed))
        samples = make_slot(rng, [burst], 0)
        _, _, _, parameters = process_slot(samples, Settings(), 1)
        ratios.append(abs(complex(*parameters[0].amplitude)) / abs(burst.amplitude))
    assert abs(sum(ratios) / len(ratios) - 1) < 0.006


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

def test_cases_are_current(tmp_path):
    generate_cases.main(["--output", str(tmp_path)])
    for name in generate_cases.CASES:
        names = ["engine_count", "input.hex", "residual.hex", "symbols.hex", "users.hex", "counts.hex"]
        if os.path.exists(os.path.join(CASES, name, "settings.hex")):
            names.append("settings.hex")
        for file_name in names:
            committed = os.path.join(CASES, name, file_name)
            fresh = os.path.join(str(tmp_path), name, file_name)
            assert filecmp.cmp(committed, fresh, shallow=False), committed
