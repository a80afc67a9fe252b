# ----------------------------------------------------------------------------
# acquisition.py : UW correlation, peak list and seeds
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .fixed import bitlen, rshift_round, sat
from .parameters import INACTIVE, Parameters, phase_for, soft_shift_for
from .tables import UW_SYMBOLS, cordic_angle

STARTS = 80
SIDE_LOBE_SPAN = 64        # one UW length in samples
EARLY_STARTS = 16          # starts that can lie a UW length ahead of a later one


@dataclass
class Acquisition:
    first_half: list       # C1[m], m = 0..80
    second_half: list      # C2[m]
    correlation: list      # C[m]
    metric: list           # P[m]
    ghosts: list           # ghost flag of each start, m = 0..79
    candidates: list       # starts at or above threshold that are not ghosts
    kept: list             # candidates left by the neighbour rule, ranked
    side_lobes: list       # kept starts dropped or removed by the side-lobe rule
    users: list            # starts of the seeded users, ranked
    seeds: list            # Parameters for each engine
    seed_metrics: list     # P[m] of each engine's user, 0 when none


def correlate(samples, m, first, last):
    re = 0
    im = 0
    for k in range(first, last):
        ur, ui = UW_SYMBOLS[k]
        xr, xi = samples[m + 2 * k]
        re += ur * xr + ui * xi
        im += ur * xi - ui * xr
    return (re, im)


def is_ghost(correlation, metric, m):
    before = correlation[m - 1] if m > 0 else (0, 0)
    after = correlation[m + 1]
    ghost_re = rshift_round(9 * (before[0] + after[0]), 4)
    ghost_im = rshift_round(9 * (before[1] + after[1]), 4)
    value = correlation[m]
    return 4 * (abs(value[0] - ghost_re) + abs(value[1] - ghost_im)) < metric[m]


def side_lobe_level(metric):
    return (metric >> 2) + (metric >> 4)


# Kept starts enter in order of m. A start below the level of any entry is
# dropped, and a start removes the entries within one UW length below its own
# level. The list has one place beyond the engines, which holds only the
# earliest start below 16, so that the side lobes of a later burst cannot
# push out a weak burst that lies beyond their reach.
def peak_list(kept, metric, engine_count):
    entries = []
    side_lobes = []
    for m in sorted(kept):
        near = [e for e in entries if m - e < SIDE_LOBE_SPAN]
        if any(metric[m] < side_lobe_level(metric[e]) for e in entries):
            side_lobes.append(m)
            continue
        level = side_lobe_level(metric[m])
        removed = [e for e in near if metric[e] < level]
        side_lobes += removed
        entries = [e for e in entries if e not in removed]
        rank = sum(1 for e in entries if metric[e] >= metric[m])
        entries.insert(rank, m)
        spare = [e for e in entries[engine_count:] if e < EARLY_STARTS]
        entries = entries[:engine_count] + sorted(spare)[:1]
    return entries[:engine_count], sorted(side_lobes)


def seed(m, first, second, value, metric):
    start = m >> 1
    amplitude = (sat(rshift_round(value[0], 6), 12), sat(rshift_round(value[1], 6), 12))
    dd_re = second[0] * first[0] + second[1] * first[1]
    dd_im = second[1] * first[0] - second[0] * first[1]
    shift = max(0, bitlen(max(abs(dd_re), abs(dd_im))) - 14)
    angle = cordic_angle(dd_re >> shift, dd_im >> shift)
    frequency = rshift_round(angle, 5)
    return Parameters(
        active=1,
        start=start,
        delay=16 * (m & 1),
        frequency=frequency,
        phase=phase_for(frequency, start),
        amplitude=amplitude,
        soft_shift=soft_shift_for(amplitude),
    )


def acquire(samples, threshold, engine_count):
    first = [correlate(samples, m, 0, 16) for m in range(STARTS + 1)]
    second = [correlate(samples, m, 16, 32) for m in range(STARTS + 1)]
    correlation = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(first, second)]
    metric = [abs(c[0]) + abs(c[1]) for c in correlation]

    # Ghosts
    # A start that passes the ghost test next to a stronger start that also
    # passes it is a real burst beside a ghost, so it stays a candidate.
    explained = [is_ghost(correlation, metric, m) for m in range(STARTS)] + [False]
    ghost = []
    for m in range(STARTS):
        stronger_before = m > 0 and explained[m - 1] and metric[m - 1] > metric[m]
        stronger_after = explained[m + 1] and metric[m + 1] > metric[m]
        ghost.append(explained[m] and not stronger_before and not stronger_after)

    # Candidates
    candidate = [metric[m] >= threshold and not ghost[m] for m in range(STARTS)]
    candidate.append(False)
    candidates = [m for m in range(STARTS) if candidate[m]]

    # Neighbour rule
    kept = []
    for m in candidates:
        if m > 0 and candidate[m - 1] and metric[m - 1] >= metric[m]:
            continue
        if candidate[m + 1] and metric[m + 1] > metric[m]:
            continue
        kept.append(m)
    kept.sort(key=lambda m: (-metric[m], m))

    # Side-lobe rule and ranking
    users, side_lobes = peak_list(kept, metric, engine_count)

    seeds = []
    seed_metrics = []
    for rank in range(engine_count):
        if rank < len(users):
            m = users[rank]
            seeds.append(seed(m, first[m], second[m], correlation[m], metric[m]))
            seed_metrics.append(metric[m])
        else:
            seeds.append(INACTIVE)
            seed_metrics.append(0)
    return Acquisition(first, second, correlation, metric, ghost, candidates, kept, side_lobes, users, seeds,
                       seed_metrics)
