#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# engine_cases.py : expected-response cases at another engine count
# ----------------------------------------------------------------------------

import argparse
import filecmp
import importlib
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Cases that the testbench runs read at every engine count. The collision
# and fec_stall runs read collision_N.
BENCH_CASES = ["basic", "collision_N", "users", "acquisition", "framing", "workload", "gains", "unit_amplitude"]

# Stream of collision_N where the model has no case of that name. The three
# bursts in every slot of the collision case fill three engines.
COLLISION_STREAMS = {3: "collision"}

# Users that each slot should seed at three engines, the real bursts up to
# the engine count, checked on every run. Slot 8 of acquisition seeds three
# of its four bursts. Slot 4 holds two bursts, but the model seeds a false
# third user at start 50, where the unique word of the burst at 20 meets its
# own payload (P 18,614 against THRESHOLD), so the check fails there and is
# a listed miss. Slot 6 of workload holds two bursts 1.5 samples apart,
# which are seeded as one, as at two engines.
EXPECTED_USERS = {
    3: {
        "basic":          [1, 1, 1],
        "collision_3":    [3, 3, 3],
        "users":          [3, 2, 1, 0],
        "acquisition":    [1, 2, 1, 2, 2, 1, 2, 2, 3, 1, 2],
        "framing":        [1, 1, 1],
        "workload":       [3, 3, 1, 3, 1, 3, 1, 2, 0, 3],
        "gains":          [2, 2, 1],
        "unit_amplitude": [1],
    },
}

CASE_FILES = ["engine_count", "input.hex", "residual.hex", "symbols.hex", "users.hex", "counts.hex", "settings.hex"]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

# The model package is imported from the folder given, such as the patched
# tree of an ECO. No bytecode is written into that tree.
def load_model(model_root):
    package = os.path.abspath(model_root)
    if os.path.basename(package) != "model" or not os.path.isfile(os.path.join(package, "__init__.py")):
        raise SystemExit("no model package in %s" % model_root)
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.dirname(package))
    cases = importlib.import_module("model.generate_cases")
    registers = importlib.import_module("model.registers")
    stream = importlib.import_module("model.stream")
    if os.path.dirname(os.path.abspath(cases.__file__)) != package:
        raise SystemExit("model imported from %s, not %s" % (os.path.dirname(cases.__file__), package))
    return cases, registers.Settings, stream.run_stream


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_names(cases, engine_count, requested):
    names = []
    for name in requested or BENCH_CASES:
        if name == "collision_N":
            name = "collision_%d" % engine_count
        if name == "collision_%d" % engine_count:
            if name not in cases.CASES and engine_count not in COLLISION_STREAMS:
                raise SystemExit("no stream for %s" % name)
        elif name not in cases.CASES or cases.CASES[name][0] != cases.ENGINE_COUNT:
            raise SystemExit("%s is not a case of the default engine count" % name)
        names.append(name)
    return names


def write_case(model, name, engine_count, directory):
    cases, Settings, run_stream = model
    source = name
    if name == "collision_%d" % engine_count and name not in cases.CASES:
        source = COLLISION_STREAMS[engine_count]
    built = cases.CASES[source][1]()

    # A case with settings processes each slot with its own registers
    if isinstance(built, tuple):
        stream, settings = built
        result = cases.run_with_settings(stream, settings, engine_count)
    else:
        stream, settings = built, None
        result = run_stream(stream, Settings(), engine_count)

    os.makedirs(directory, exist_ok=True)
    cases.write_lines(os.path.join(directory, "engine_count"), [str(engine_count)])
    cases.write_lines(os.path.join(directory, "input.hex"), cases.input_lines(stream))
    cases.write_lines(os.path.join(directory, "residual.hex"), cases.residual_lines(result))
    cases.write_lines(os.path.join(directory, "symbols.hex"), cases.symbol_lines(result, engine_count))
    cases.write_lines(os.path.join(directory, "users.hex"), cases.user_lines(result))
    cases.write_lines(os.path.join(directory, "counts.hex"), cases.count_lines(stream, result))
    if settings is not None:
        cases.write_lines(os.path.join(directory, "settings.hex"), cases.settings_lines(settings))
    return [bin(slot.mask).count("1") for slot in result.slots]


def generate(model, engine_count, names, output):
    mismatches = []
    for name in names:
        seeded = write_case(model, name, engine_count, os.path.join(output, name))
        print("%-15s engines %d  slots %2d  users %s" % (name, engine_count, len(seeded), seeded))
        expected = EXPECTED_USERS.get(engine_count, {}).get(name)
        if expected is not None and seeded != expected:
            mismatches.append("case %s seeds %s users at %d engines, expected %s" % (name, seeded, engine_count, expected))
    return mismatches


# ----------------------------------------------------------------------------
# Comparison with committed cases
# ----------------------------------------------------------------------------

# Folders beside the cases are reported only when every case is compared
def compare(fresh, committed, names, every_case):
    differences = []
    listed = sorted(entry for entry in os.listdir(committed) if os.path.isdir(os.path.join(committed, entry)))
    for extra in sorted(set(listed) - set(names)) if every_case else []:
        differences.append("%s/%s is not written by the generator" % (committed, extra))
    for name in names:
        for file_name in CASE_FILES:
            new = os.path.join(fresh, name, file_name)
            old = os.path.join(committed, name, file_name)
            if not os.path.exists(new) and not os.path.exists(old):
                continue
            if not os.path.exists(old):
                differences.append("%s is missing" % old)
            elif not os.path.exists(new):
                differences.append("%s is not written by the generator" % old)
            elif not filecmp.cmp(new, old, shallow=False):
                differences.append("%s differs from a fresh generation" % old)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the cases of the block's default engine count for another count.")
    parser.add_argument("--engines", type=int, required=True, help="engine count, 2 to 5")
    parser.add_argument("--model-root", default=os.path.join(ROOT, "model"),
                        help="model package that writes the cases (default the project's)")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--output", help="folder that receives one folder per case")
    target.add_argument("--check", metavar="FOLDER", help="compare FOLDER with a fresh generation, write nothing")
    parser.add_argument("cases", nargs="*",
                        help="cases to write, such as users and workload (default every case that the bench reads)")
    options = parser.parse_args()

    if not 2 <= options.engines <= 5:
        raise SystemExit("engine count %d is outside 2 to 5" % options.engines)

    model = load_model(options.model_root)
    names = case_names(model[0], options.engines, options.cases)

    if options.output:
        mismatches = generate(model, options.engines, names, options.output)
        for line in mismatches:
            print(line)
        return 1 if mismatches else 0

    if not os.path.isdir(options.check):
        raise SystemExit("no folder %s" % options.check)
    with tempfile.TemporaryDirectory() as fresh:
        problems = generate(model, options.engines, names, fresh)
        problems += compare(fresh, options.check, names, not options.cases)
    for line in problems:
        print(line)
    print("%s: %s" % (options.check, "differs" if problems else "current"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
