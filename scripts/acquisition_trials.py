#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acquisition_trials.py : start selection trials of the acquisition
# ----------------------------------------------------------------------------

import argparse
import functools
import hashlib
import itertools
import json
import math
import multiprocessing
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TRIALS_FILE = os.path.join(ROOT, "eco", "trials", "acquisition_trials.json")

SEED = 20250101
NOISE_SIGMA = 40
MAGNITUDES = (470, 1100)
FREQUENCY_LIMIT = 10
DELAYS = 16
SINGLES_PER_DELAY = 40
EQUAL_PAIRS = 240
UNEQUAL_PAIRS = 240
UNEQUAL_RATIOS = (0.35, 1.0)
OFF_GRID_SEED = 20250301
OFF_GRID_PAIRS = 800
OFF_GRID_SPACINGS = (1, 3)
ENGINE_COUNT = 2
THRESHOLD = 16384          # reset value of THRESHOLD
DOUBLE_SPAN = 3
CORRELATION_SAMPLES = 143  # samples that C[0] to C[80] read
SAMPLE_LIMITS = (-2048, 2047)
PROCESSES = 4

GROUPS = ["single", "equal pair", "unequal pair", "off-grid pair"]
BANDS = [("spacing 1 to 2", 1, 2), ("spacing 2 to 3", 2, 3)]


class Unmeasured(Exception):
    pass


# ============================================================================
# Trials
# ============================================================================

def burst(rng, start, magnitude):
    frequency = rng.uniform(-FREQUENCY_LIMIT, FREQUENCY_LIMIT)
    phase = rng.uniform(0, 2 * math.pi)
    return [round(start, 6), round(frequency, 6), round(magnitude, 3), round(phase, 6)]


def trial_list():
    rng = random.Random(SEED)
    trials = []

    # Single bursts
    for index in range(DELAYS * SINGLES_PER_DELAY):
        delay = (index % DELAYS) / DELAYS
        start = rng.randint(0, 78) + delay
        trials.append({"group": "single", "bursts": [burst(rng, start, rng.uniform(*MAGNITUDES))]})

    # Pairs two samples apart
    for index in range(EQUAL_PAIRS + UNEQUAL_PAIRS):
        start = float(rng.randint(0, 76))
        magnitude = rng.uniform(*MAGNITUDES)
        if index < EQUAL_PAIRS:
            group, second = "equal pair", magnitude
        else:
            group, second = "unequal pair", magnitude * rng.uniform(*UNEQUAL_RATIOS)
        trials.append({"group": group, "bursts": [burst(rng, start, magnitude), burst(rng, start + 2, second)]})

    # Pairs 1 to 3 samples apart off the grid. Their own generator leaves
    # the groups above exactly as they were before this group was added.
    rng = random.Random(OFF_GRID_SEED)
    for index in range(OFF_GRID_PAIRS):
        spacing = rng.uniform(*OFF_GRID_SPACINGS)
        start = rng.uniform(0, 78 - spacing)
        magnitude = rng.uniform(*MAGNITUDES)
        second = magnitude if index < OFF_GRID_PAIRS // 2 else magnitude * rng.uniform(*UNEQUAL_RATIOS)
        magnitudes = [magnitude, second] if rng.random() < 0.5 else [second, magnitude]
        trials.append({"group": "off-grid pair", "bursts": [burst(rng, start, magnitudes[0]),
                                                             burst(rng, start + spacing, magnitudes[1])]})

    for number, trial in enumerate(trials):
        trial["seed"] = SEED + 1 + number
    return trials


# ============================================================================
# Model access
# ============================================================================

# Every worker imports the model of one tree, so the two models never meet
# in one interpreter
MODEL = {}


def load_model(model_root):
    sys.path.insert(0, model_root)
    try:
        from model.acquisition import acquire
        from model.signal import make_burst, make_slot, rng_for
    except Exception as error:
        MODEL["error"] = "cannot import the model under %s: %s" % (model_root, error)
        return
    MODEL.update(acquire=acquire, make_burst=make_burst, make_slot=make_slot, rng_for=rng_for)


def slot_samples(trial):
    rng = MODEL["rng_for"](trial["seed"])
    made = []
    for start, frequency, magnitude, phase in trial["bursts"]:
        amplitude = magnitude * complex(math.cos(phase), math.sin(phase))
        made.append(MODEL["make_burst"](rng, start, frequency / 65536, amplitude))
    return MODEL["make_slot"](rng, made, NOISE_SIGMA)


def samples_digest(samples):
    text = ";".join("%d,%d" % sample for sample in samples)
    return hashlib.sha256(text.encode()).hexdigest()[:16]


def digest_worker(trial):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    return samples_digest(slot_samples(trial))


def users_worker(trial, threshold):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    samples = slot_samples(trial)
    if samples_digest(samples) != trial["samples"]:
        return Unmeasured("seed %d gives other samples than the trials file" % trial["seed"])
    acquisition = MODEL["acquire"](samples, threshold, ENGINE_COUNT)
    peaks = [max(acquisition.metric[m] for m in range(81) if abs(m - b[0]) < 1) for b in trial["bursts"]]
    saturated = any(value in SAMPLE_LIMITS for sample in samples[:CORRELATION_SAMPLES] for value in sample)
    return {"users": [int(m) for m in acquisition.users], "peaks": peaks, "saturated": saturated,
            "ghosts": [bool(g) for g in acquisition.ghosts]}


def run_model(model_root, trials, worker):
    if not os.path.isfile(os.path.join(model_root, "model", "acquisition.py")):
        raise Unmeasured("no model under %s" % model_root)
    with multiprocessing.get_context("spawn").Pool(PROCESSES, initializer=load_model, initargs=(model_root,)) as pool:
        results = pool.map(worker, trials, chunksize=8)
    for result in results:
        if isinstance(result, Unmeasured):
            raise Unmeasured("%s (model %s)" % (result, model_root))
    return results


# ============================================================================
# Figures
# ============================================================================

# Each burst takes its own user less than one sample from it. The matching
# that seeds the most bursts, and of those the closest, decides which burst of
# an off-grid pair one shared user counts for.
def matched(trial, users):
    starts = [b[0] for b in trial["bursts"]]
    padded = list(users) + [None] * len(starts)
    best = None
    for choice in itertools.permutations(padded, len(starts)):
        found = [m is not None and abs(m - s) < 1 for m, s in zip(choice, starts)]
        distance = sum(abs(m - s) for m, s, f in zip(choice, starts, found) if f)
        score = (-sum(found), distance)
        if best is None or score < best[0]:
            best = (score, found)
    return best[1]


def counted_twice(trial, users):
    start = trial["bursts"][0][0]
    return trial["group"] == "single" and len([m for m in users if abs(m - start) <= DOUBLE_SPAN]) > 1


def spacing(trial):
    starts = [b[0] for b in trial["bursts"]]
    return max(starts) - min(starts)


def amplitudes(trial):
    magnitudes = [b[2] for b in trial["bursts"]]
    return "equal" if min(magnitudes) == max(magnitudes) else "unequal"


# Rows of the tables: every group, and the off-grid pairs by spacing band
# and by amplitudes
def rows(trial):
    names = [trial["group"]]
    if trial["group"] == "off-grid pair":
        for band, low, high in BANDS:
            if low <= spacing(trial) < high:
                names += ["  %s" % band, "  %s, %s" % (band, amplitudes(trial))]
    return names


def row_order(trials):
    order = []
    for group in GROUPS:
        order.append(group)
        if group == "off-grid pair":
            for band, _, _ in BANDS:
                order += ["  %s" % band, "  %s, equal" % band, "  %s, unequal" % band]
    present = set(name for trial in trials for name in rows(trial))
    return [name for name in order if name in present]


def percent(count, total):
    return "%d (%.1f%%)" % (count, 100 * count / total) if total else "0"


def print_figures(label, trials, results):
    print(label)
    print("  %-30s %6s %15s %15s %7s %9s" % ("trials", "count", "counted twice", "with a loss", "lost", "at ghost"))
    for name in row_order(trials):
        picked = [(t, r) for t, r in zip(trials, results) if name in rows(t)]
        twice = sum(counted_twice(t, r["users"]) for t, r in picked)
        with_loss = lost = at_ghost = 0
        for trial, result in picked:
            found = matched(trial, result["users"])
            with_loss += not all(found)

            # Lost bursts, and those whose nearest start was removed as a ghost
            for seeded, burst in zip(found, trial["bursts"]):
                nearest = min(int(burst[0] + 0.5), 79)
                lost += not seeded
                at_ghost += not seeded and result["ghosts"][nearest]
        twice_text = percent(twice, len(picked)) if name == "single" else "-"
        print("  %-30s %6d %15s %15s %7d %9d" % (name, len(picked), twice_text, percent(with_loss, len(picked)),
                                                 lost, at_ghost))


def print_changes(trials, before, after):
    print("bursts seeded by one model only")
    print("  %-30s %7s %15s %15s" % ("trials", "bursts", "baseline only", "model only"))
    for name in row_order(trials):
        bursts = baseline_only = model_only = 0
        for trial, first, second in zip(trials, before, after):
            if name not in rows(trial):
                continue
            for a, b in zip(matched(trial, first["users"]), matched(trial, second["users"])):
                bursts += 1
                baseline_only += a and not b
                model_only += b and not a
        print("  %-30s %7d %15d %15d" % (name, bursts, baseline_only, model_only))

    print("trials with a burst seeded by the baseline and lost by the model")
    for trial, first, second in zip(trials, before, after):
        pairs = zip(matched(trial, first["users"]), matched(trial, second["users"]))
        if any(a and not b for a, b in pairs):
            print("  seed %d %-13s bursts %s users %s -> %s" % (trial["seed"], trial["group"],
                                                               [b[0] for b in trial["bursts"]],
                                                               first["users"], second["users"]))


def read_trials(path):
    try:
        with open(path) as handle:
            content = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unmeasured("cannot read %s: %s" % (path, error))
    trials = content.get("trials")
    if not trials or any("samples" not in trial for trial in trials):
        raise Unmeasured("%s holds no trials with sample digests" % path)
    if not isinstance(content.get("threshold"), int):
        raise Unmeasured("%s gives no THRESHOLD" % path)
    unknown = set(trial["group"] for trial in trials) - set(GROUPS)
    if unknown:
        raise Unmeasured("%s holds trials of unknown groups %s" % (path, sorted(unknown)))
    return trials, content["threshold"]


def measure(options):
    trials, threshold = read_trials(options.trials)
    model_root = os.path.abspath(options.model_root)
    baseline_root = os.path.abspath(options.baseline_root)
    worker = functools.partial(users_worker, threshold=threshold)

    measured = {}
    for label, root in (("baseline", baseline_root), ("model", model_root)):
        measured[label] = run_model(root, trials, worker)

    print("trials %s, ENGINE_COUNT %d, THRESHOLD %d, noise %s in I and Q" % (
        os.path.relpath(options.trials, ROOT), ENGINE_COUNT, threshold, NOISE_SIGMA))
    for group in GROUPS:
        picked = [(t, r) for t, r in zip(trials, measured["baseline"]) if t["group"] == group]
        if not picked:
            continue
        metrics = [p for _, result in picked for p in result["peaks"]]
        saturated = sum(result["saturated"] for _, result in picked)
        print("%-13s P of the bursts %6d to %6d, trials with a sample at full scale in samples 0 to %d: %s" % (
            group, min(metrics), max(metrics), CORRELATION_SAMPLES - 1, percent(saturated, len(picked))))
    print_figures("baseline %s" % baseline_root, trials, measured["baseline"])
    print_figures("model    %s" % model_root, trials, measured["model"])
    print_changes(trials, measured["baseline"], measured["model"])
    return 0


def generate(options):
    trials = trial_list()
    digests = run_model(ROOT, trials, digest_worker)
    for trial, digest in zip(trials, digests):
        trial["samples"] = digest
    header = {
        "generated_by": "scripts/acquisition_trials.py generate; do not edit",
        "seed": SEED,
        "off_grid_seed": OFF_GRID_SEED,
        "noise_sigma": NOISE_SIGMA,
        "magnitudes": list(MAGNITUDES),
        "frequency_limit": FREQUENCY_LIMIT,
        "threshold": THRESHOLD,
        "samples": "rounded to the nearest integer (ties to even) and saturated to -2048..2047 in I and Q",
        "burst_fields": ["start", "frequency (2^-16 turn per sample)", "magnitude", "phase (rad)"],
    }

    # One trial per line, so that a change reads as a short diff
    lines = ["{"] + ["  %s: %s," % (json.dumps(key), json.dumps(value)) for key, value in header.items()]
    lines.append('  "trials": [')
    lines += ["    %s%s" % (json.dumps(trial), "," if k + 1 < len(trials) else "") for k, trial in enumerate(trials)]
    lines += ["  ]", "}"]
    os.makedirs(os.path.dirname(options.trials), exist_ok=True)
    with open(options.trials, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {group: sum(1 for trial in trials if trial["group"] == group) for group in GROUPS}
    print("wrote %s: %s" % (options.trials, ", ".join("%d %s" % (counts[g], g) for g in GROUPS)))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Start selection trials of the acquisition.")
    parser.add_argument("--trials", default=TRIALS_FILE, help="trials file")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("generate", help="write the trials file")
    measuring = commands.add_parser("measure", help="measure a model on the trials")
    measuring.add_argument("--model-root", required=True, help="tree whose model is measured")
    measuring.add_argument("--baseline-root", default=ROOT, help="tree of the model to compare with")
    options = parser.parse_args()
    try:
        return generate(options) if options.command == "generate" else measure(options)
    except Unmeasured as error:
        print("acquisition_trials: measurement not made: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
