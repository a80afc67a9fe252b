#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# collision_study.py : three colliding users at two and three engines
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import multiprocessing
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_ROOT = os.path.join(ROOT, "build", "eco1", "tree")

FIRST_SEED = 1
SLOTS = 500
PROCESSES = 4
ENGINE_COUNTS = (3, 2)
NOISE_SIGMA = 40
WEAKEST = 320.0                 # amplitude at the pulse peak
STRONGEST = 440.0
STIMULUS_AMPLITUDES = (320, 440)
FREQUENCY_LIMIT = 10            # 2^-16 turn per sample
START_RANGE = (0, 79)
PAYLOAD = range(32, 472)        # symbols after the unique word
ERROR_LIMIT = 4                 # payload symbol errors of a converged user
SAMPLE_LIMITS = (-2048, 2047)

# Committed cases of bursts at their reset settings: name, seed and the
# generator's list of slots
CASES = [
    ("basic", 101, "BASIC"),
    ("users", 105, "USERS"),
    ("collision", 103, "COLLISION_2"),
]

# Name, bursts, spread in dB from the strongest to the weakest burst (None
# for amplitudes drawn from the stimulus range) and the burst whose amplitude
# is fixed. One burst alone is the reference. The weakest burst stays at the
# low end of the stimulus range, so that it clears THRESHOLD alone. The row
# at 440 keeps the strongest at the top of that range instead, where no
# sample reaches full scale.
ROWS = [
    ("one burst", 1, 0.0, "weakest"),
    ("0 dB", 3, 0.0, "weakest"),
    ("3 dB", 3, 3.0, "weakest"),
    ("6 dB", 3, 6.0, "weakest"),
    ("10 dB", 3, 10.0, "weakest"),
    ("10 dB, 440", 3, 10.0, "strongest"),
    ("320 to 440", 3, None, "weakest"),
]
NEAR = 3                        # samples from a burst for a second user on it
CLOSE = 2                       # samples between two bursts seeded as one

FREQUENCY_BANDS = [(0, 5), (5, 10), (10, 15), (15, None)]


class Unmeasured(Exception):
    pass


# ============================================================================
# Model access
# ============================================================================

# Each worker imports the model of the given tree ahead of the checkout's own
MODEL = {}


def load_model(model_root):
    sys.path.insert(0, model_root)
    try:
        import model.generate_cases as cases
        from model.registers import Settings
        from model.signal import make_burst, make_slot, rng_for
        from model.slot import process_slot
    except Exception as error:
        MODEL["error"] = "cannot import the model under %s: %s" % (model_root, error)
        return
    MODEL.update(cases=cases, settings=Settings(), make_burst=make_burst, make_slot=make_slot,
                 rng_for=rng_for, process_slot=process_slot)


def run_workers(model_root, worker, items):
    if not os.path.isfile(os.path.join(model_root, "model", "slot.py")):
        raise Unmeasured("no model under %s" % model_root)
    with multiprocessing.get_context("spawn").Pool(PROCESSES, initializer=load_model,
                                                   initargs=(model_root,)) as pool:
        results = pool.map(worker, items, chunksize=4)
    for result in results:
        if isinstance(result, Unmeasured):
            raise Unmeasured(str(result))
    return results


# ============================================================================
# Slots
# ============================================================================

def amplitudes(count, spread, anchor, drawn):
    if count == 1:
        return [WEAKEST]
    if spread is None:
        return sorted(drawn, reverse=True)
    if anchor == "strongest":
        return [STRONGEST, STRONGEST * 10 ** (-spread / 40), STRONGEST * 10 ** (-spread / 20)]
    return [WEAKEST * 10 ** (spread / 20), WEAKEST * 10 ** (spread / 40), WEAKEST]


# Starts, phases, frequencies, payloads and noise come from the seed alone,
# so every row sees the same slot at its own amplitudes. The drawn amplitudes
# serve the stimulus row only, and are drawn in every row to keep the
# sequence. Burst 0 is the strongest.
def slot_bursts(seed, count, spread, anchor):
    rng = MODEL["rng_for"](seed)
    bursts = []
    placements = []
    for _ in range(3):
        start = rng.uniform(*START_RANGE)
        phase = rng.uniform(0, 2 * math.pi)
        frequency = rng.uniform(-FREQUENCY_LIMIT, FREQUENCY_LIMIT)
        drawn = rng.uniform(*STIMULUS_AMPLITUDES)
        placements.append((start, phase, frequency, drawn))
    levels = amplitudes(count, spread, anchor, [p[3] for p in placements])
    for (start, phase, frequency, _), level in zip(placements, levels + [0.0] * 3):
        bursts.append(MODEL["make_burst"](rng, start, frequency / 65536, level * cmath.exp(1j * phase)))
    return rng, bursts[:count]


def burst_frequency(burst):
    return burst.frequency * 65536


# ============================================================================
# Scoring
# ============================================================================

# Users are taken in rank order, and each takes the nearest burst less than
# one sample from its seed start that no earlier user took. A user with no
# such burst is a false user.
def match_users(users, bursts):
    taken = {}
    false_users = []
    for engine, start in enumerate(users):
        near = [(abs(start - b.start), index) for index, b in enumerate(bursts)
                if abs(start - b.start) < 1 and index not in taken]
        if near:
            taken[min(near)[1]] = engine
        else:
            false_users.append(int(start))
    return taken, false_users


# Hard decisions are the signs of the final soft symbols of the user's lane.
# A part of 0 counts as an error.
def payload_errors(symbols, start, burst):
    errors = 0
    for k in PAYLOAD:
        soft_re, soft_im = symbols[start + k]
        sent = burst.symbols[k]
        if soft_re * sent.real <= 0 or soft_im * sent.imag <= 0:
            errors += 1
    return errors


def score(samples, bursts, engine_count):
    acquisition, _, symbols, parameters = MODEL["process_slot"](samples, MODEL["settings"], engine_count)
    taken, false_users = match_users(acquisition.users, bursts)
    outcome = []
    for index, burst in enumerate(bursts):
        if index not in taken:
            outcome.append({"seeded": False, "converged": False, "seed_error": None})
            continue
        engine = taken[index]
        errors = payload_errors(symbols[engine], parameters[engine].start, burst)
        seed_error = acquisition.seeds[engine].frequency - burst_frequency(burst)
        outcome.append({"seeded": True, "converged": errors <= ERROR_LIMIT, "errors": errors,
                        "seed_error": seed_error,
                        "final_error": parameters[engine].frequency - burst_frequency(burst)})
    distances = [min(abs(m - b.start) for b in bursts) for m in false_users]
    starts = sorted(b.start for b in bursts)
    close = any(later - earlier < CLOSE for earlier, later in zip(starts, starts[1:]))
    return {"bursts": outcome, "users": [int(m) for m in acquisition.users], "false_users": len(false_users),
            "false_near": sum(d <= NEAR for d in distances), "close": close}


def full_scale(samples):
    return any(value in SAMPLE_LIMITS for sample in samples for value in sample)


def study_worker(seed):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    results = {}
    for name, count, spread, anchor in ROWS:
        rng, bursts = slot_bursts(seed, count, spread, anchor)
        samples = MODEL["make_slot"](rng, bursts, NOISE_SIGMA)
        results[name] = {"full_scale": full_scale(samples)}
        for engine_count in ENGINE_COUNTS:
            results[name][engine_count] = score(samples, bursts, engine_count)
    return results


# A slot of a committed case rebuilt burst by burst, as the case generator
# makes it, and checked against the generator's own stream
def case_worker(item):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    name, seed, slots, slot_index = item
    cases = MODEL["cases"]
    rng = MODEL["rng_for"](seed)
    for index, description in enumerate(getattr(cases, slots)):
        bursts = [MODEL["make_burst"](rng, start, cases.units(frequency), cases.polar(magnitude, phase))
                  for start, frequency, magnitude, phase in description]
        samples = MODEL["make_slot"](rng, bursts, cases.NOISE_SIGMA)
        if index == slot_index:
            break
    stream = cases.CASES[name][1]()
    committed = [sample for sample, _ in stream[1024 * slot_index:1024 * (slot_index + 1)]]
    if committed != samples:
        return Unmeasured("%s slot %d rebuilt with other samples than the case generator's" % (name, slot_index))
    return {"name": name, "slot": slot_index, "description": description,
            "engines": {engine_count: score(samples, bursts, engine_count) for engine_count in ENGINE_COUNTS}}


# ============================================================================
# Tables
# ============================================================================

def percent(count, total):
    return "%d (%.1f%%)" % (count, 100.0 * count / total) if total else "-"


def print_amplitudes():
    print("Amplitudes at the pulse peak, strongest to weakest")
    for name, count, spread, anchor in ROWS:
        if spread is None:
            text = "each drawn from %d to %d" % STIMULUS_AMPLITUDES
        else:
            text = ", ".join("%.0f" % a for a in amplitudes(count, spread, anchor, [])[:count])
        print("  %-11s %s" % (name, text))
    print()


def print_seeding(results):
    print("Seeding: slots in which every engine, or every burst where there are fewer, holds a burst;")
    print("slots with fewer, of those the ones with two bursts less than %d samples apart, and slots" % CLOSE)
    print("without the weakest burst; false users, less than one sample from no burst, and of those")
    print("the ones within %d samples of a burst; slots with a sample at full scale" % NEAR)
    print("  %-11s %7s %5s %13s %13s %6s %13s %13s %6s %5s %13s" % (
        "bursts", "engines", "slots", "all seeded", "fewer", "close", "no weakest", "false user", "false", "near",
        "full scale"))
    for name, count, _, _ in ROWS:
        rows = [r[name] for r in results]
        scale = sum(r["full_scale"] for r in rows)
        for engine_count in ENGINE_COUNTS:
            outcomes = [r[engine_count] for r in rows]
            wanted = min(count, engine_count)
            short = [o for o in outcomes if sum(b["seeded"] for b in o["bursts"]) < wanted]
            weakest = percent(sum(not o["bursts"][-1]["seeded"] for o in outcomes), len(rows)) if count > 1 else "-"
            false_slots = sum(o["false_users"] > 0 for o in outcomes)
            print("  %-11s %7d %5d %13s %13s %6d %13s %13s %6d %5d %13s" % (
                name, engine_count, len(rows), percent(len(rows) - len(short), len(rows)),
                percent(len(short), len(rows)), sum(o["close"] for o in short), weakest,
                percent(false_slots, len(rows)), sum(o["false_users"] for o in outcomes),
                sum(o["false_near"] for o in outcomes), percent(scale, len(rows))))
    print()


def print_convergence(results):
    print("Convergence: bursts whose user's final soft symbols hold at most %d payload symbol errors" % ERROR_LIMIT)
    print("of %d (symbol error rate below 1%%), by rank of power; bursts seeded that diverge, bursts" % len(PAYLOAD))
    print("not seeded, and bursts lost, which is both")
    print("  %-11s %7s %13s %13s %13s %14s %14s %14s %14s" % (
        "bursts", "engines", "strongest", "middle", "weakest", "converged", "diverged", "not seeded", "lost"))
    for name, count, _, _ in ROWS:
        rows = [r[name] for r in results]
        for engine_count in ENGINE_COUNTS:
            outcomes = [r[engine_count]["bursts"] for r in rows]
            total = count * len(rows)
            ranks = []
            for rank in range(3):
                if rank < count:
                    ranks.append(percent(sum(o[rank]["converged"] for o in outcomes), len(rows)))
                else:
                    ranks.append("-")
            converged = sum(b["converged"] for o in outcomes for b in o)
            diverged = sum(b["seeded"] and not b["converged"] for o in outcomes for b in o)
            missed = sum(not b["seeded"] for o in outcomes for b in o)
            print("  %-11s %7d %13s %13s %13s %14s %14s %14s %14s" % (
                name, engine_count, ranks[0], ranks[1], ranks[2], percent(converged, total),
                percent(diverged, total), percent(missed, total), percent(total - converged, total)))
    print()


def band_name(low, high):
    return "%d or more" % low if high is None else "%d to %d" % (low, high)


def in_band(value, low, high):
    return abs(value) >= low and (high is None or abs(value) < high)


def rms(values):
    return "%.1f" % math.sqrt(sum(v * v for v in values) / len(values)) if values else "-"


def print_frequency(results):
    print("Seeded bursts at three engines that converge, by the seed's frequency error in 2^-16 turn")
    print("per sample, and the rms frequency error of the final pass")
    groups = [("one burst", ["one burst"]), ("three bursts", [row[0] for row in ROWS if row[1] == 3])]
    print("  %-12s %-14s %-10s %-14s %-10s" % ("seed error", groups[0][0], "final", groups[1][0], "final"))
    for low, high in FREQUENCY_BANDS:
        cells = []
        for _, names in groups:
            seeded = [b for r in results for n in names for b in r[n][3]["bursts"]
                      if b["seeded"] and in_band(b["seed_error"], low, high)]
            cells.append("%d of %d" % (sum(b["converged"] for b in seeded), len(seeded)))
            cells.append(rms([b["final_error"] for b in seeded]))
        print("  %-12s %-14s %-10s %-14s %-10s" % tuple([band_name(low, high)] + cells))
    print()


def print_cases(results):
    print("Committed cases: users by seed start, and payload symbol errors of each burst")
    for result in results:
        if not result["description"]:
            continue
        bursts = ", ".join("%g (%d)" % (start, magnitude) for start, _, magnitude, _ in result["description"])
        print("  %s slot %d, bursts at %s" % (result["name"], result["slot"], bursts))
        for engine_count in ENGINE_COUNTS:
            outcome = result["engines"][engine_count]
            cells = []
            for description, burst in zip(result["description"], outcome["bursts"]):
                if burst["seeded"]:
                    state = "converged" if burst["converged"] else "diverged"
                    cells.append("%g %s, %d errors, seed frequency error %+.1f" % (
                        description[0], state, burst["errors"], burst["seed_error"]))
                else:
                    cells.append("%g not seeded" % description[0])
            extra = ", %d false" % outcome["false_users"] if outcome["false_users"] else ""
            print("    %d engines: users %s%s; %s" % (engine_count, outcome["users"], extra, "; ".join(cells)))
    print()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Seeding and convergence of three colliding users.")
    parser.add_argument("--model-root", default=MODEL_ROOT, help="tree whose model is run (default ECO 1's)")
    parser.add_argument("--slots", type=int, default=SLOTS, help="slots in each row")
    parser.add_argument("--first-seed", type=int, default=FIRST_SEED, help="seed of the first slot")
    options = parser.parse_args()
    model_root = os.path.abspath(options.model_root)
    seeds = list(range(options.first_seed, options.first_seed + options.slots))

    try:
        results = run_workers(model_root, study_worker, seeds)
        load_model(model_root)
        if "error" in MODEL:
            raise Unmeasured(MODEL["error"])
        items = [(name, seed, slots, index) for name, seed, slots in CASES
                 for index in range(len(getattr(MODEL["cases"], slots)))]
        committed = run_workers(model_root, case_worker, items)
    except Unmeasured as error:
        print("collision_study: study not made: %s" % error, file=sys.stderr)
        return 2

    print("Model %s, seeds %d to %d, registers at reset values" % (
        os.path.relpath(model_root, ROOT), seeds[0], seeds[-1]))
    print("Bursts: weakest %g at the pulse peak, middle at half the spread in dB, starts %d to %d,"
          % (WEAKEST, START_RANGE[0], START_RANGE[1]))
    print("frequencies within %d units, random phases and payloads, noise %d in I and Q" % (
        FREQUENCY_LIMIT, NOISE_SIGMA))
    print()
    print_amplitudes()
    print_seeding(results)
    print_convergence(results)
    print_frequency(results)
    print_cases(committed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
