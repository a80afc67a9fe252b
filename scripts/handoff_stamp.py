#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_stamp.py : generated-file marker on the hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MARKER = "Generated from the routed layout by make handoff, copied to views/ by make views. Do not edit."

COMMENT = {".lef": ("# ", ""), ".sdc": ("# ", ""), ".lib": ("/* ", " */")}

# Anything that differs between machines or builds. The writers' own banner
# comes from the command line.
ABSOLUTE_PATH = re.compile(r"(^|[\s\"'{(=,])/[\w.+-]+/")
DATE = re.compile(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b"
                  r"|\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun) (Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")
LIBERTY_DATE = re.compile(r"^\s*date\s*:")


def is_comment(line, suffix):
    text = line.strip()
    if suffix == ".lib":
        return text.startswith("/*") and text.endswith("*/")
    return text.startswith("#")


def stamp(path, banner):
    suffix = path[path.rfind("."):]
    if suffix not in COMMENT:
        print("handoff_stamp: FAIL, %s is not a LEF, Liberty or SDC file" % path)
        return False
    with open(path) as handle:
        lines = handle.read().splitlines()

    opening, closing = COMMENT[suffix]
    kept = []
    dropped = 0
    clean = True
    for number, line in enumerate(lines, 1):
        if MARKER in line:
            continue
        machine = ABSOLUTE_PATH.search(line) or DATE.search(line)
        if banner.search(line) and is_comment(line, suffix):
            dropped += 1
            continue
        if suffix == ".lib" and LIBERTY_DATE.match(line):
            dropped += 1
            continue
        if machine and is_comment(line, suffix):
            dropped += 1
            continue
        if machine:
            print("handoff_stamp: FAIL, %s:%d holds a path or date: %s" % (path, number, line.strip()[:120]))
            clean = False
        kept.append(line)

    with open(path, "w") as handle:
        handle.write("%s%s%s\n" % (opening, MARKER, closing))
        handle.write("\n".join(kept) + "\n")
    print("handoff_stamp: %s marked, %d lines removed" % (path, dropped))
    return clean


def main():
    parser = argparse.ArgumentParser(description="Mark the hand-off views as generated.")
    parser.add_argument("--banner", required=True, help="pattern of the writers' banner comments")
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()
    banner = re.compile(re.escape(options.banner))
    results = [stamp(path, banner) for path in options.views]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
