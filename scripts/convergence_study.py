#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence_study.py : convergence of the estimator on the model
# ----------------------------------------------------------------------------

import argparse
import cmath
import inspect
import math
import multiprocessing
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FIRST_SEED = 1
SLOTS = 500
PROCESSES = 8
NOISE_SIGMA = 40
WEAKEST = 300.0                 # P of 19,200 or more alone, above THRESHOLD
FREQUENCY_LIMIT = 10            # 2^-16 turn per sample
START_RANGE = (0, 79)
PAYLOAD = range(32, 472)        # symbols after the unique word
ERROR_LIMIT = 4                 # payload symbol errors of a converged burst
SAMPLE_LIMITS = (-2048, 2047)
SEARCH_LIMIT = 50               # seeds tried for a slot below full scale
SAME_BURST = 1.0                # samples between a user's start and its burst

# Name, bursts and spread in dB from the strongest to the weakest burst.
# The weakest burst has the amplitude WEAKEST, the middle one lies halfway
# in dB. Three bursts 10 dB apart reach full scale in every slot. The burst
# at the edge lies at plus or minus FREQUENCY_LIMIT.
ROWS = [
    ("one burst", 1, 0.0),
    ("one at edge", 1, 0.0),
    ("two 0 dB", 2, 0.0),
    ("two 3 dB", 2, 3.0),
    ("two 6 dB", 2, 6.0),
    ("two 10 dB", 2, 10.0),
    ("three 0 dB", 3, 0.0),
    ("three 3 dB", 3, 3.0),
    ("three 6 dB", 3, 6.0),
]
ENGINE_COUNTS = (2, 3)

# Stages of the diagnosis: the parameters that the passes start from, where
# the regenerated symbols come from and whether the parameters are updated
STAGES = [
    ("scoring", "true", "sent", False),
    ("genie", "true", "sent", False),
    ("true seeds", "true", "decided", False),
    ("true seeds, updates", "true", "decided", True),
    ("acquired seeds", "acquired", "decided", True),
]


class Unmeasured(Exception):
    pass


# ============================================================================
# Model access
# ============================================================================

MODEL = {}


def load_model(model_root, changes=()):
    sys.path.insert(0, model_root)
    try:
        from model import engine, slot
        from model.acquisition import acquire
        from model.parameters import Parameters, phase_for, soft_shift_for
        from model.registers import Settings
        from model.signal import make_burst, make_slot, rng_for
    except Exception as error:
        MODEL["error"] = "cannot import the model under %s: %s" % (model_root, error)
        return
    try:
        settings = Settings(**dict(changes))
    except TypeError as error:
        MODEL["error"] = "the model's registers take no such setting: %s" % error
        return
    MODEL.update(engine=engine, slot=slot, acquire=acquire, Parameters=Parameters, phase_for=phase_for,
                 soft_shift_for=soft_shift_for, settings=settings, make_burst=make_burst, make_slot=make_slot,
                 rng_for=rng_for)


def run_workers(model_root, worker, items, processes, changes):
    if not os.path.isfile(os.path.join(model_root, "model", "slot.py")):
        raise Unmeasured("no model under %s" % model_root)
    with multiprocessing.get_context("spawn").Pool(processes, initializer=load_model,
                                                   initargs=(model_root, changes)) as pool:
        results = pool.map(worker, items, chunksize=4)
    for result in results:
        if isinstance(result, Unmeasured):
            raise Unmeasured(str(result))
    return results


# ============================================================================
# Slots
# ============================================================================

def amplitudes(count, spread):
    return [WEAKEST * 10 ** (spread * (count - 1 - rank) / (20 * max(1, count - 1))) for rank in range(count)]


def full_scale(samples):
    return any(value in SAMPLE_LIMITS for sample in samples for value in sample)


# Starts, phases, frequencies, payloads and noise come from the seed alone.
# A slot that reaches full scale is drawn again from the next seed, so that
# every slot of a row stays below full scale; the number of redraws is
# reported. Burst 0 is the strongest.
def draw_slot(seed, count, spread, edge=False):
    for attempt in range(SEARCH_LIMIT):
        rng = MODEL["rng_for"](seed * SEARCH_LIMIT + attempt)
        bursts = []
        for level in amplitudes(count, spread):
            start = rng.uniform(*START_RANGE)
            phase = rng.uniform(0, 2 * math.pi)
            frequency = rng.uniform(-FREQUENCY_LIMIT, FREQUENCY_LIMIT)
            if edge:
                frequency = math.copysign(FREQUENCY_LIMIT, frequency)
            bursts.append(MODEL["make_burst"](rng, start, frequency / 65536, level * cmath.exp(1j * phase)))
        samples = MODEL["make_slot"](rng, bursts, NOISE_SIGMA)
        if not full_scale(samples):
            return bursts, samples, attempt
    raise Unmeasured("no slot below full scale in %d draws from seed %d" % (SEARCH_LIMIT, seed))


# Parameters of a burst as the seeds give them, from its true start,
# frequency and amplitude at the reference sample
def true_parameters(burst):
    start = int(math.floor(burst.start / 2))
    delay = round(16 * (burst.start - 2 * start))
    if delay >= 32:
        start += 1
        delay -= 32
    frequency = round(burst.frequency * 65536)
    reference = 2 * start + 32
    value = burst.amplitude * cmath.exp(2j * math.pi * burst.frequency * reference)
    amplitude = (max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag))))
    return MODEL["Parameters"](active=1, start=start, delay=delay, frequency=frequency,
                               phase=MODEL["phase_for"](frequency, start), amplitude=amplitude,
                               soft_shift=MODEL["soft_shift_for"](amplitude))


def sent_symbols(parameters, burst, rotate=0):
    symbols = [(0, 0)] * 512
    for k, value in enumerate(burst.symbols):
        value = value * (1j ** rotate)
        symbols[parameters.start + k] = (int(round(64 * value.real)), int(round(64 * value.imag)))
    return symbols


# ============================================================================
# Scoring
# ============================================================================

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


# Users in rank order each take the nearest untaken burst less than one
# sample from their start. A user with no such burst is a false user.
def match_users(parameters, bursts):
    taken = {}
    false_users = 0
    for engine, p in enumerate(parameters):
        if not p.active:
            continue
        position = 2 * p.start + p.delay / 16
        near = [(abs(position - b.start), index) for index, b in enumerate(bursts)
                if abs(position - b.start) < SAME_BURST and index not in taken]
        if near:
            taken[min(near)[1]] = engine
        else:
            false_users += 1
    return taken, false_users


# Four passes as the model's slot runs them, with the regeneration fed from
# the sent symbols in the genie stages and the updates left out where asked
def run_stage(samples, bursts, seeds, source, updates):
    engine = MODEL["engine"]
    slot = MODEL["slot"]
    settings = MODEL["settings"]
    parameters = list(seeds)
    symbols = [None] * len(seeds)
    record = []
    for pass_number in range(1, slot.PASSES + 1):
        tables = [engine.rotations(p) if p.active else None for p in parameters]
        regenerated = []
        for k, p in enumerate(parameters):
            if source == "sent":
                regenerated.append(engine.regenerate(p, sent_symbols(p, bursts[k]), tables[k]))
            else:
                regenerated.append(engine.regenerate(p, symbols[k] if pass_number > 1 else None, tables[k]))
        residual = []
        for n in range(engine.SLOT_SAMPLES):
            total_re, total_im = samples[n]
            for g in regenerated:
                total_re -= g[n][0]
                total_im -= g[n][1]
            residual.append((max(-32768, min(32767, total_re)), max(-32768, min(32767, total_im))))
        results = [engine.demodulate(p, regenerated[k], residual, tables[k]) if p.active else None
                   for k, p in enumerate(parameters)]
        record.append(results)
        final = list(parameters)
        if pass_number < slot.PASSES and updates:
            parameters = [update(p, results[k], settings, pass_number) if p.active else p
                          for k, p in enumerate(parameters)]
        symbols = [r.symbols if r is not None else None for r in results]
    return symbols, final


# Release 1.2's acquisition takes no frequency limit
def acquire(samples, engine_count):
    settings = MODEL["settings"]
    if hasattr(settings, "frequency_limit"):
        return MODEL["acquire"](samples, settings.threshold, engine_count, settings.frequency_limit)
    return MODEL["acquire"](samples, settings.threshold, engine_count)


# Release 1.2's update takes no pass number
def update(parameters, demodulation, settings, pass_number):
    if len(inspect.signature(MODEL["slot"].update).parameters) == 4:
        return MODEL["slot"].update(parameters, demodulation, settings, pass_number)
    return MODEL["slot"].update(parameters, demodulation, settings)


# Genie seeds take the regeneration's switch on where the model has one
def genie_seed(parameters):
    if hasattr(parameters, "cancel"):
        return parameters.replace(cancel=1, weight=1)
    return parameters


def score_slot(samples, bursts, engine_count):
    acquisition, _, symbols, parameters = MODEL["slot"].process_slot(samples, MODEL["settings"], engine_count)
    taken, false_users = match_users(parameters, bursts)
    outcome = []
    for index, burst in enumerate(bursts):
        if index not in taken:
            outcome.append({"seeded": False, "converged": False})
            continue
        engine = taken[index]
        errors = payload_errors(symbols[engine], parameters[engine].start, burst)
        outcome.append({"seeded": True, "converged": errors <= ERROR_LIMIT, "errors": errors})
    return {"bursts": outcome, "false_users": false_users}


# Where the acquisition leaves the weakest burst of a slot: with a P at or
# above THRESHOLD within one sample of its start, among the starts that the
# ghost and neighbour rules keep, and seeded when the peak list has as many
# places as each count of SEEDING_PLACES. A list longer than the engines
# bounds what any reseeding from this one acquisition could reach.
SEEDING_PLACES = (2, 3, 4, 6)


def seeding_worker(item):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    seed, name, count, spread = item
    try:
        bursts, samples, _ = draw_slot(seed, count, spread, name == "one at edge")
    except Unmeasured as error:
        return error
    weakest = bursts[-1]
    result = {"row": name}
    for places in SEEDING_PLACES:
        acquisition = acquire(samples, places)
        taken, _ = match_users(acquisition.seeds, bursts)
        result[places] = len(bursts) - 1 in taken
    near = [m for m in range(len(acquisition.metric) - 1) if abs(m - weakest.start) < SAME_BURST]
    threshold = MODEL["settings"].threshold
    result["above threshold"] = any(acquisition.metric[m] >= threshold for m in near)
    result["kept"] = any(abs(m - weakest.start) < SAME_BURST for m in acquisition.kept)
    return result


def study_worker(item):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    seed, name, count, spread = item
    try:
        bursts, samples, redraws = draw_slot(seed, count, spread, name == "one at edge")
    except Unmeasured as error:
        return error
    return {"row": name, "redraws": redraws,
            "engines": {engine_count: score_slot(samples, bursts, engine_count) for engine_count in ENGINE_COUNTS}}


def stage_worker(item):
    if "error" in MODEL:
        return Unmeasured(MODEL["error"])
    seed, name, count, spread = item
    try:
        bursts, samples, _ = draw_slot(seed, count, spread, name == "one at edge")
    except Unmeasured as error:
        return error
    engine_count = max(2, count)
    truth = [true_parameters(b) for b in bursts]
    results = {}
    for stage, seeds, source, updates in STAGES:
        if seeds == "true":
            starting = [genie_seed(p) for p in truth] if source == "sent" else list(truth)
            symbols, parameters = run_stage(samples, bursts, starting, source, updates)
            if stage == "scoring":
                # The sent symbols, their copy a symbol late and a quarter turn
                # off, as the scoring must see them
                right = [payload_errors(sent_symbols(p, b), p.start, b) for p, b in zip(truth, bursts)]
                late = [payload_errors(sent_symbols(p, b), p.start + 1, b) for p, b in zip(truth, bursts)]
                turned = [payload_errors(sent_symbols(p, b, 1), p.start, b) for p, b in zip(truth, bursts)]
                results[stage] = {"right": right, "late": late, "turned": turned}
                continue
            errors = [payload_errors(symbols[k], parameters[k].start, b) if parameters[k].active else None
                      for k, b in enumerate(bursts)]
        else:
            acquisition = acquire(samples, engine_count)
            seeds_found = list(acquisition.seeds)
            symbols, parameters = run_stage(samples, bursts, seeds_found, source, updates)
            taken, _ = match_users(parameters, bursts)
            errors = [payload_errors(symbols[taken[k]], parameters[taken[k]].start, b) if k in taken else None
                      for k, b in enumerate(bursts)]
            seed_taken, _ = match_users(seeds_found, bursts)
            results["seed errors"] = [
                (seeds_found[seed_taken[k]].frequency - b.frequency * 65536) if k in seed_taken else None
                for k, b in enumerate(bursts)]
        results[stage] = errors
    return {"row": name, "stages": results}


# ============================================================================
# Tables
# ============================================================================

def percent(count, total):
    return "%.1f%%" % (100.0 * count / total) if total else "-"


def print_seeding(results, rows):
    print("Weakest burst of each slot after the one acquisition: P at or above THRESHOLD within one")
    print("sample of its start, kept by the ghost and neighbour rules, and seeded by a peak list of")
    print("as many places as the column says")
    print("  %-13s %8s %9s" % ("row", "P >= thr", "kept") + "".join(" %8s" % ("%d places" % p) for p in SEEDING_PLACES))
    for name, count, _ in rows:
        row = [r for r in results if r["row"] == name]
        if count < 2 or not row:
            continue
        line = "  %-13s %8s %9s" % (name, percent(sum(r["above threshold"] for r in row), len(row)),
                                     percent(sum(r["kept"] for r in row), len(row)))
        print(line + "".join(" %8s" % percent(sum(r[p] for r in row), len(row)) for p in SEEDING_PLACES))
    print()


def print_study(results, rows):
    print("Bursts whose final soft symbols hold at most %d payload symbol errors of %d, by rank" % (
        ERROR_LIMIT, len(PAYLOAD)))
    print("of power; bursts not seeded; false users per slot; slots redrawn below full scale")
    print("  %-13s %7s %9s %9s %9s %9s %11s %11s %8s" % (
        "row", "engines", "all", "strongest", "middle", "weakest", "not seeded", "false/slot", "redrawn"))
    for name, count, _ in rows:
        row = [r for r in results if r["row"] == name]
        redrawn = sum(r["redraws"] > 0 for r in row)
        for engine_count in ENGINE_COUNTS:
            outcomes = [r["engines"][engine_count] for r in row]
            total = count * len(outcomes)
            indices = [0, 1 if count == 3 else None, count - 1 if count > 1 else None]
            ranks = [percent(sum(o["bursts"][index]["converged"] for o in outcomes), len(outcomes))
                     if index is not None else "-" for index in indices]
            converged = sum(b["converged"] for o in outcomes for b in o["bursts"])
            missed = sum(not b["seeded"] for o in outcomes for b in o["bursts"])
            false_users = sum(o["false_users"] for o in outcomes)
            print("  %-13s %7d %9s %9s %9s %9s %11s %11.3f %8d" % (
                name, engine_count, percent(converged, total), ranks[0], ranks[1], ranks[2],
                percent(missed, total), false_users / len(outcomes), redrawn))
    print()


def print_stages(results, rows):
    print("Diagnosis at max(2, bursts) engines: bursts converged at each stage")
    print("  %-13s %9s %11s %9s %11s %11s %11s" % (
        "row", "scoring", "late/turned", "genie", "true seeds", "+ updates", "acquired"))
    for name, count, _ in rows:
        row = [r["stages"] for r in results if r["row"] == name]
        if not row:
            continue
        total = count * len(row)

        def converged(stage):
            return sum(e is not None and e <= ERROR_LIMIT for r in row for e in r[stage])
        right = sum(e <= ERROR_LIMIT for r in row for e in r["scoring"]["right"])
        wrong = sum(e > ERROR_LIMIT for r in row for e in r["scoring"]["late"] + r["scoring"]["turned"])
        print("  %-13s %9s %11s %9s %11s %11s %11s" % (
            name, percent(right, total), percent(wrong, 2 * total), percent(converged("genie"), total),
            percent(converged("true seeds"), total), percent(converged("true seeds, updates"), total),
            percent(converged("acquired seeds"), total)))
    print()
    print("Frequency error of the acquired seeds, by rank of power, in 2^-16 turn per sample")
    print("  %-13s %-6s %7s %7s %7s %9s" % ("row", "rank", "median", "p90", "p99", "seeded"))
    for name, count, _ in rows:
        row = [r["stages"] for r in results if r["row"] == name]
        for rank in range(count):
            errors = sorted(abs(r["seed errors"][rank]) for r in row if r["seed errors"][rank] is not None)
            if not errors:
                continue
            print("  %-13s %-6d %7.1f %7.1f %7.1f %9s" % (
                name, rank, errors[len(errors) // 2], errors[int(0.9 * len(errors))],
                errors[min(len(errors) - 1, int(0.99 * len(errors)))], "%d of %d" % (len(errors), len(row))))
    print()


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Convergence of the estimator on a model tree.")
    parser.add_argument("--model-root", required=True, help="tree whose model is run")
    parser.add_argument("--slots", type=int, default=SLOTS, help="slots in each row")
    parser.add_argument("--first-seed", type=int, default=FIRST_SEED, help="seed of the first slot")
    parser.add_argument("--processes", type=int, default=PROCESSES, help="worker processes")
    parser.add_argument("--rows", help="comma-separated row names, default all")
    parser.add_argument("--diagnosis", action="store_true", help="run the stages of the diagnosis instead")
    parser.add_argument("--seeding", action="store_true",
                        help="count where the acquisition leaves the weakest burst instead")
    parser.add_argument("--set", action="append", default=[], metavar="FIELD=VALUE",
                        help="register setting other than its reset value, such as drop_level=0")
    options = parser.parse_args()
    model_root = os.path.abspath(options.model_root)
    seeds = list(range(options.first_seed, options.first_seed + options.slots))
    rows = ROWS if not options.rows else [r for r in ROWS if r[0] in options.rows.split(",")]
    if not rows:
        print("convergence_study: no row named %s" % options.rows, file=sys.stderr)
        return 2

    try:
        changes = [(field, int(value, 0)) for field, value in (item.split("=", 1) for item in options.set)]
    except ValueError:
        print("convergence_study: --set takes FIELD=VALUE with an integer value", file=sys.stderr)
        return 2

    if options.diagnosis and options.seeding:
        print("convergence_study: --diagnosis and --seeding exclude each other", file=sys.stderr)
        return 2
    worker = stage_worker if options.diagnosis else seeding_worker if options.seeding else study_worker
    items = [(seed, name, count, spread) for name, count, spread in rows for seed in seeds]
    try:
        results = run_workers(model_root, worker, items, options.processes, changes)
    except Unmeasured as error:
        print("convergence_study: not measured: %s" % error, file=sys.stderr)
        return 2

    print("Model %s, seeds %d to %d, registers at reset values%s" % (
        os.path.relpath(model_root, ROOT), seeds[0], seeds[-1],
        "".join(" except %s = %d" % change for change in changes)))
    print("Weakest burst %g at the pulse peak, starts %d to %d, frequencies within %d units," % (
        WEAKEST, START_RANGE[0], START_RANGE[1], FREQUENCY_LIMIT))
    print("random phases and payloads, noise %d in I and Q, no sample at full scale" % NOISE_SIGMA)
    print()
    if options.diagnosis:
        print_stages(results, rows)
    elif options.seeding:
        print_seeding(results, rows)
    else:
        print_study(results, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
