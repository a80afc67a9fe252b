#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# random_start_miss.py : is a failed random-start log only the listed miss?
# ----------------------------------------------------------------------------
#
# make signoff reports a failed random-start run of a level as a miss that
# signoff/pending lists only when the log of scripts/random_start.sh ends in
# its summary, at least one run failed, and every failed run is a run of the
# test that the pending row names. A build failure, a missing summary, a
# line that is neither a run nor a known message, or a failure of any other
# run is not that miss, and the script exits 1.

import re
import sys

RUN = re.compile(r"^test=([^,\s]+)\S*\s+seed\s+\d+\s+(pass|FAIL .*)$")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
KNOWN = re.compile(r"^(building \S+ in \S+ with \d+ jobs|built in \d+ s|seeds: [\d ]+)$")


def main():
    if len(sys.argv) != 3:
        print("usage: random_start_miss.py LOG TEST", file=sys.stderr)
        return 2
    path, listed = sys.argv[1], sys.argv[2]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print("random_start_miss: cannot read %s: %s" % (path, error))
        return 1
    failed_runs = []
    passed_runs = 0
    summary = None
    for line in lines:
        line = line.rstrip()
        if not line:
            continue
        run = RUN.match(line)
        if run:
            if run.group(2) == "pass":
                passed_runs += 1
            else:
                failed_runs.append(run.group(1))
            continue
        match = SUMMARY.match(line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        if KNOWN.match(line):
            continue
        print("random_start_miss: unparsed line in %s: %s" % (path, line))
        return 1
    if summary is None:
        print("random_start_miss: no summary line in %s" % path)
        return 1
    if summary != (passed_runs, len(failed_runs)):
        print("random_start_miss: summary %d passed, %d failed does not match the %d and %d runs listed"
              % (summary + (passed_runs, len(failed_runs))))
        return 1
    if not failed_runs:
        print("random_start_miss: no run failed, so there is no miss to report")
        return 1
    others = sorted(set(name for name in failed_runs if name != listed))
    if others:
        print("random_start_miss: runs other than %s failed: %s" % (listed, ", ".join(others)))
        return 1
    print("random_start_miss: %d of %d runs failed, all of them %s runs" % (
        len(failed_runs), passed_runs + len(failed_runs), listed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
