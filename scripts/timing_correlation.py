#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_correlation.py : flow final slack against sign-off by mode
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def flow_slack(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(setup|hold)\s+(-?\d+\.\d+)$", line.strip())
            if match:
                values[match.group(1)] = float(match.group(2))
    if set(values) != {"setup", "hold"}:
        raise SystemExit("timing_correlation: no setup or hold slack in %s" % path)
    return values


def main():
    parser = argparse.ArgumentParser(description="Table of worst slack, flow final against sign-off.")
    parser.add_argument("--flow", required=True, help="folder of make mode_timing")
    parser.add_argument("--signoff", required=True, help="report.json of a sign-off run")
    options = parser.parse_args()

    with open(options.signoff) as handle:
        figures = json.load(handle)["figures"]

    rows = []
    for mode in MODES:
        for corner, name in CORNERS.items():
            flow = flow_slack(os.path.join(options.flow, "%s_%s.rpt" % (mode, corner)))
            for check in ("setup", "hold"):
                key = "%s_slack_%s_%s_ns" % (check, mode, name)
                if key not in figures:
                    raise SystemExit("timing_correlation: no %s in %s" % (key, options.signoff))
                signoff = figures[key]
                rows.append((mode, corner, check, flow[check], signoff, flow[check] - signoff))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cells in [("Mode", "Corner", "Check", "Flow (ns)", "Sign-off (ns)", "Flow - sign-off (ns)")] + [
            (mode, corner, check, "%+.3f" % flow, "%+.3f" % signoff, "%+.3f" % difference)
            for mode, corner, check, flow, signoff, difference in rows]:
        print("   * - " + "\n     - ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
