#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_exceptions.py : frozen exceptions of ECO 2 from its change list
# ----------------------------------------------------------------------------

import argparse
import re
import sys

WORD = re.compile(r"\{([^}]*)\}|(\S+)")


def words(line):
    return [braced if braced else plain for braced, plain in WORD.findall(line)]


def toml_list(names):
    return "[\n" + "".join(f'    "{name.replace(chr(92), chr(92) * 2)}",\n' for name in names) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the frozen exceptions of ECO 2")
    parser.add_argument("--changes", required=True, help="change list of the ECO 2 stage")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    removed = []
    clock_buffers = []
    clock_sinks = []
    for line in open(options.changes):
        fields = words(line)
        if not fields:
            continue
        if fields[0] == "removed" and len(fields) == 2:
            removed.append(fields[1])
        elif fields[0] == "added" and len(fields) == 2:
            if fields[1].startswith("eco2_clock_"):
                clock_buffers.append(fields[1])
        elif fields[0] == "moved" and len(fields) == 7:
            if fields[2] == "CLK":
                clock_sinks.append(fields[1])
        else:
            raise SystemExit(f"eco2_exceptions: FAIL, cannot read '{line.strip()}' in {options.changes}")
    if not removed and not clock_buffers and not clock_sinks:
        raise SystemExit(f"eco2_exceptions: FAIL, no change in {options.changes}")

    with open(options.output, "w") as handle:
        handle.write("# ECO 1's repair buffers that served only the moved reset pins, the new\n")
        handle.write("# clock leaf buffers, and the flops that move to them\n")
        handle.write(f"except = {toml_list(sorted(removed) + sorted(clock_buffers) + sorted(clock_sinks))}\n")
        handle.write('reason = "ECO 2 moves the clock and reset pins of the flops that ECO 1 added onto leaves of '
                     'their own unit at their neighbours\' depth: the buffers that ECO 1\'s repair strung from the '
                     'reset root to the pins it joined there are removed, and the clock pins join new leaf buffers '
                     'on parents of the neighbours\' leaves"\n')
    print(f"eco2_exceptions: {len(removed)} removed, {len(clock_buffers)} clock buffers, "
          f"{len(clock_sinks)} clock sinks, written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
