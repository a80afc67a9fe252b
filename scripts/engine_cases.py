#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# engine_cases.py : expected-response cases at another engine count
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import generate_cases as cases
from model.registers import Settings
from model.stream import run_stream


def write_case(name, engine_count, directory):
    stream = cases.CASES[name][1]()
    result = run_stream(stream, Settings(), engine_count)

    os.makedirs(directory, exist_ok=True)
    cases.write_lines(os.path.join(directory, "engine_count"), [str(engine_count)])
    cases.write_lines(os.path.join(directory, "input.hex"), cases.input_lines(stream))
    cases.write_lines(os.path.join(directory, "residual.hex"), cases.residual_lines(result))
    cases.write_lines(os.path.join(directory, "symbols.hex"), cases.symbol_lines(result, engine_count))
    cases.write_lines(os.path.join(directory, "users.hex"), cases.user_lines(result))
    cases.write_lines(os.path.join(directory, "counts.hex"), cases.count_lines(stream, result))
    return [bin(slot.mask).count("1") for slot in result.slots]


def main():
    parser = argparse.ArgumentParser(description="Write cases of the block's default engine count for another count.")
    parser.add_argument("--engines", type=int, required=True, help="engine count, 2 to 5")
    parser.add_argument("--output", required=True, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="+", help="cases to write, such as users and workload")
    options = parser.parse_args()

    if not 2 <= options.engines <= 5:
        raise SystemExit("engine count %d is outside 2 to 5" % options.engines)

    # The bench checks the seeded users against what each run intends
    for name in options.cases:
        if name not in cases.CASES or cases.CASES[name][0] != cases.ENGINE_COUNT:
            raise SystemExit("%s is not a case of the default engine count" % name)
        seeded = write_case(name, options.engines, os.path.join(options.output, name))
        print("%-10s engines %d  users %s" % (name, options.engines, seeded))


if __name__ == "__main__":
    main()
