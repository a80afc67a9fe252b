#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# acquisition_trials.py : start selection trials of the acquisition
# ----------------------------------------------------------------------------

import argparse
import hashlib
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
ENGINE_COUNT = 2
DOUBLE_SPAN = 3
PROCESSES = 4

GROUPS = ["single", "equal pair", "unequal pair"]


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
        from model.registers import Settings
        from model.signal import make_burst, make_slot, rng_for
    except Exception as error:
        MODEL["error"] = "cannot import the model under %s: %s" % (model_root, error)
        return
    MODEL.update(acquire=acquire, threshold=Settings().threshold, make_burst=make_burst,
                 make_slot=make_slot, rng_for=rng_for)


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


def users_worker(trial):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    samples = slot_samples(trial)
    if samples_digest(samples) != trial["samples"]:
        return Unmeasured("seed %d gives other samples than the trials file" % trial["seed"])
    acquisition = MODEL["acquire"](samples, MODEL["threshold"], ENGINE_COUNT)
    peaks = [max(acquisition.metric[m] for m in range(81) if abs(m - b[0]) < 1) for b in trial["bursts"]]
    return [int(m) for m in acquisition.users], peaks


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

def seeded(users, start):
    return any(abs(m - start) < 1 for m in users)


def outcome(trial, users):
    starts = [b[0] for b in trial["bursts"]]
    found = [seeded(users, start) for start in starts]
    double = trial["group"] == "single" and len([m for m in users if abs(m - starts[0]) <= DOUBLE_SPAN]) > 1
    return found, double


def summary(trials, results):
    figures = {group: {"trials": 0, "double": 0, "lost": 0} for group in GROUPS}
    for trial, (users, _) in zip(trials, results):
        found, double = outcome(trial, users)
        entry = figures[trial["group"]]
        entry["trials"] += 1
        entry["double"] += double
        entry["lost"] += not all(found)
    return figures


def print_figures(label, figures):
    print("%s" % label)
    print("  %-14s %7s %15s %15s" % ("group", "trials", "counted twice", "burst lost"))
    for group in GROUPS:
        entry = figures[group]
        count = max(entry["trials"], 1)
        double = "%d (%.1f%%)" % (entry["double"], 100 * entry["double"] / count) if group == "single" else "-"
        print("  %-14s %7d %15s %15s" % (group, entry["trials"], double,
                                          "%d (%.1f%%)" % (entry["lost"], 100 * entry["lost"] / count)))


def read_trials(path):
    try:
        with open(path) as handle:
            content = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unmeasured("cannot read %s: %s" % (path, error))
    trials = content.get("trials")
    if not trials or any("samples" not in trial for trial in trials):
        raise Unmeasured("%s holds no trials with sample digests" % path)
    return trials


def measure(options):
    trials = read_trials(options.trials)
    model_root = os.path.abspath(options.model_root)
    baseline_root = os.path.abspath(options.baseline_root)

    measured = {}
    for label, root in (("baseline", baseline_root), ("model", model_root)):
        measured[label] = run_model(root, trials, users_worker)

    print("trials %s, ENGINE_COUNT %d" % (os.path.relpath(options.trials, ROOT), ENGINE_COUNT))
    for group in GROUPS:
        metrics = [p for trial, (_, peaks) in zip(trials, measured["baseline"]) if trial["group"] == group for p in peaks]
        print("P of the bursts in %s trials, largest within one sample: %d to %d" % (group, min(metrics), max(metrics)))
    print_figures("baseline %s" % baseline_root, summary(trials, measured["baseline"]))
    print_figures("model    %s" % model_root, summary(trials, measured["model"]))

    # Bursts that the baseline seeds and the model loses
    losses = []
    for trial, before, after in zip(trials, measured["baseline"], measured["model"]):
        found_before, _ = outcome(trial, before[0])
        found_after, _ = outcome(trial, after[0])
        if any(a and not b for a, b in zip(found_before, found_after)):
            losses.append((trial, before[0], after[0]))
    print("bursts seeded by the baseline and lost by the model: %d" % len(losses))
    for trial, before, after in losses:
        print("  seed %d %-12s bursts %s users %s -> %s" % (trial["seed"], trial["group"],
                                                            [b[0] for b in trial["bursts"]], before, after))
    return 1 if losses else 0


def generate(options):
    trials = trial_list()
    digests = run_model(ROOT, trials, digest_worker)
    for trial, digest in zip(trials, digests):
        trial["samples"] = digest
    header = {
        "generated_by": "scripts/acquisition_trials.py generate; do not edit",
        "seed": SEED,
        "noise_sigma": NOISE_SIGMA,
        "magnitudes": list(MAGNITUDES),
        "frequency_limit": FREQUENCY_LIMIT,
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
